Gate-level simulation of both levels
====================================

Sign-off's ``gatesim`` check runs the bench on two netlists of a level: the
synthesized one (``files.synth``) and a final one that it exports from the
routed DEF with OpenROAD. It flattens each netlist with Yosys, builds the
bench around it with Verilator (one thread to convert, then four compile
jobs at ``-O1``), and runs each of the twelve runs from four starts: three
random ones (``+verilator+rand+reset+2 +verilator+seed+N``) and all ones
(``+verilator+rand+reset+1``). That gives 96 runs per level. At the
partition all eight ``emt_part`` instances are netlists, and the top is
RTL. At the pool the top is a netlist, and the partitions are RTL. Every
run's command is in the ``.cmd`` file beside its log, under
``gatesim/synth`` and ``gatesim/final`` of the ``--out`` folder.

The runs were made with::

    signoff run signoff/emt_part.toml --only gatesim -j 4 --out build/gatesim-part
    signoff run signoff/emt_pool.toml --only gatesim -j 4 --out build/gatesim-pool

Netlists
--------

=========  ===========  ===========================================  ================
Level      Netlist      File                                         sha256
=========  ===========  ===========================================  ================
partition  synthesized  ``build/flow/emt_part/synth/emt_part.v``     ``6aca514b2a17``
partition  final        ``build/flow/emt_part/final/emt_part.def``   ``dda7fce85ff2``
partition  final, ECO   ``build/flow/emt_part/final/emt_part.def``   ``c631c8fe98e0``
pool       synthesized  ``build/flow/emt_pool/synth/emt_pool.v``     ``78a0f936ab7f``
pool       final        ``build/flow/emt_pool/final/emt_pool.def``   ``4ba0e5f8047c``
pool       rebuilt      ``build/flow/emt_pool/synth/emt_pool.v``     ``b16d0404201f``
pool       rebuilt      ``build/flow/emt_pool/final/emt_pool.def``   ``2137da0a5843``
pool       final, ECO   ``build/flow/emt_pool/final/emt_pool.def``   ``55a66faf52cb``
=========  ===========  ===========================================  ================

The final netlists hold the scan flops and chains of the layout flow, with
``scan_en`` held at 0 as ``[[inserted]]`` says. The partition's layout went
through an ECO round while these runs were made, and the pool was
synthesized and laid out again and went through its own ECO round, so the
checks were repeated on the new netlists (``--out build/gatesim-part-2``,
``build/gatesim-pool-2`` and ``build/gatesim-pool-3``).

Why the runs hung
-----------------

The first run at the partition (commit ``35134b9``, whose bench is that of
``ecf4abb``) passed the three random starts of ``workload`` and ``latency``
in 2 to 3 s each. The next four runs printed nothing at all, not even the
model check, and kept a core busy each:

::

    obj/bench +verilator+seed+1 +test=workload +period_ns=0.909 +verilator+rand+reset+1
    obj/bench +verilator+seed+1 +test=latency +period_ns=0.909 +verilator+rand+reset+1
    obj/bench +verilator+seed+1 +test=false_hit +period_ns=0.909 +verilator+rand+reset+2 +verilator+seed+1
    obj/bench +verilator+seed+1 +test=false_hit +period_ns=0.909 +verilator+rand+reset+2 +verilator+seed+2

The check was stopped after 11.5 minutes. Stack samples of the four
processes showed each inside the bench's key searches, ``key_in_part`` for
the all-ones starts and ``key_in_empty_bucket`` for ``false_hit``. The same
runs in RTL, built by ``tb/run_bench.sh``, did not end within 20 s either,
where they usually take 2 to 3 s, so the netlist was not the cause.

The cause was in the reference model. ``emt_table::bucket`` read
``bucket_now.exists(id) ? bucket_now[id] : '0``. Verilator reads the
associative array before the test, and that read adds the missing key with
the array's default value. The default is a variable like any other, so a
random or all-ones start fills it. Every bucket that was never written then
read as junk. From all ones every slot looked valid, so no key ever found a
free slot. From a random start no bucket was ever empty. The searches take
no simulated time, so the bench's watchdog of 100,000 cycles never fired.
The earlier attempts fit the same cause, where runs from ``false_hit`` on
gave no verdict in 20 minutes and ``workload`` hung from all ones in RTL,
but their logs were not kept. None of the runs is slow on the netlists.

Commit ``6897a8b`` keeps the model's reads of ``bucket_now`` and ``row_now``
behind their ``exists`` test, and makes the three key searches fail after
100,000 draws. With the old model and the new bench, the searches were seen
to fail instead of hanging:

::

    workload, all ones:    BENCH FAIL bench: no key with a free slot in partition 0 after 100000 draws (cycle 421, 383111)
    false_hit, all ones:   BENCH FAIL bench: no key with an empty bucket in partition 1 after 100000 draws (cycle 421, 383111)
    false_hit, random 1:   BENCH FAIL bench: no key with an empty bucket in partition 1 after 100000 draws (cycle 421, 383111)

The design's assertions are switched on 16 edges into the first reset
(``ecf4abb``). No assertion fired in any of the runs below, from all ones
either.

Results
-------

=========  =========  ===========================  ===================================  =======
Level      Commit     Netlists                     Result                               Time
=========  =========  ===========================  ===================================  =======
partition  35134b9    synthesized                  6 runs passed, 4 hung, stopped       11.5 min
partition  6897a8b    synthesized and final        96 of 96 pass                        530 s
partition  6897a8b    synthesized and final, ECO   96 of 96 pass                        569 s
pool       6897a8b    synthesized and final        96 of 96 pass                        380 s
pool       6897a8b    both rebuilt                 96 of 96 pass                        396 s
pool       6897a8b    rebuilt, final after ECO     96 of 96 pass                        389 s
=========  =========  ===========================  ===================================  =======

At the partition the check itself failed, only because the pending row
``emt_part:gatesim`` still stood (``nothing fails under the pending row
emt_part:gatesim: remove the row``). The row was removed in ``29bb38b``. At the pool it passes, and the verdict
is ``SIGNOFF PARTIAL`` as for any ``--only`` run.

The longest run from any start, in seconds of wall time, with four runs
sharing four cores:

=================  ===========  ===========  ===========  ===========
Run                Partition    Partition    Pool         Pool
                   synthesized  final        synthesized  final
=================  ===========  ===========  ===========  ===========
``workload``       3.3          6.1          1.6          2.4
``latency``        2.3          4.1          1.1          1.7
``false_hit``      6.1          10.7         2.8          4.0
``rewrite``        8.0          15.5         3.9          6.1
``hot_partition``  8.1          14.4         3.4          6.3
``ecc``            10.3         16.8         3.6          7.2
``commands``       8.6          15.4         3.5          5.7
``core_reset``     4.2          8.2          2.1          3.3
``ring_reset``     1.0          2.0          0.5          0.8
``ring``           5.9          10.2         2.3          3.6
``backpressure``   1.4          2.9          0.8          1.1
``shift``          2.2          4.1          1.1          1.7
=================  ===========  ===========  ===========  ===========

The partition's 48 runs took 228 s together on the synthesized netlist and
396 s on the final one (413 s on the final one after the ECO round, where
the longest run took 15.8 s). Most of the check's time goes to building. The
conversion of the bench with eight partition netlists took 107 s and 129 s
on one thread. The longest run took 16.8 s, so ``patience`` was not set.

The twelve runs also pass in RTL from the same four starts (48 runs, built
by ``tb/run_bench.sh``), and ``tb/run_bench.sh`` takes 28.4 s for all
twelve from its usual zero start. On the partition's netlists and on
the pool's synthesized one, every run printed the same ``CHECK`` and
``FIGURE`` lines as the RTL run from the same start (``lookups_per_kcycle``
2000, ``latency_cycles`` 24). On the pool's final netlist 36 of the 48 runs
differed in their counts (not in ``workload``, ``latency`` or
``backpressure``, which give the figures). In most of them the
two ports' random offers came out the other way round: both ports draw from
one generator at the same falling edge, and that build ran the two port
processes in the other order. Some ring accesses also crossed a cycle
apart, for example 7 of 12 accesses met by a core reset ended with status 1
in ``core_reset``, against 8 in RTL. The scoreboard accepted every result.

Not checked
-----------

* The netlists are simulated with the Liberty functions of the cells and no
  delays, so these runs show function, not timing.
* The test-mode outputs are not judged (the ports carry scan data there), so
  the ``shift`` run passes on the stitched final netlists without checking
  any chain data.
* The final netlists are those named above. If the layout flow writes new
  ones, the check must be repeated on them.
* The simulator's four-state runs were not repeated.
