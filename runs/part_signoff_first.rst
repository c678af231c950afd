Partition, first whole sign-off run
===================================

This was the first whole run of ``signoff run signoff/emt_part.toml -j 8`` on
the routed partition (``build/flow/emt_part/final``). The layout was built from
the RTL before 348338e (5,187 registers), so it lacks the 48 flops of the
BIST compare register that 348338e added; the function checks ran on the RTL
and testbench of that moment. It judged the layout
clean in every mode and corner, and failed on the function checks and on two
configuration items.

==================  ===================  ======================================
Check               Result               Figure
==================  ===================  ======================================
slack               pass                 setup +92.5 ps (SS), hold +1.8 ps (FF)
clocks              pass                 insertion 204 ps, skew 30 ps
electrical          pass
ir                  pass                 0.47% (limit 0.6%)
drc                 pass                 0 violations
lvs                 pass
routing             pass                 0 router violations
placement           pass                 utilization 54.2%, 224.1 x 100.44 um
power               pass                 53.5 mW, 42.6 mW of it the SRAMs
size, equiv, rtl    pass                 19,833 synthesized cells
structure           fail                 ``test_mode`` is an unread input
gatesim             fail                 see below
bench, coverage,    error                the testbench and RTL of that moment
mutants                                  (``core_reset``, mutant base runs)
record              error                no row in runs/signoff.csv yet
==================  ===================  ======================================

The function checks failed on the state of the RTL and bench at the start of
the run. Both have since been fixed (74aedcf, 2dc4aaa), and the function
checks now pass at both levels in CI.

Gate-level simulation failed two ways. From an all-ones start, a FIFO
assertion of the top's RTL fired at time 0, because the design is out of reset
with illegal counts until its reset controller takes hold. The bench now
switches the design's assertions on only once the first reset has acted
(ecf4abb); this was not rerun. Several runs also gave no verdict within 20
minutes on the netlist, so the bench's longer runs are too long for the
gate-level simulation, and a first try of the workload run from all ones on
the RTL did not end either. Both stay open in signoff/pending.

``test_mode`` is now listed as an allowed unread input of the partition,
because its flops take ``scan_en`` directly.
