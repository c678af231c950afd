Layout checks on bad inputs
===========================

The floorplan check and the CI checks were each run on inputs that break
one target, to see them fail. ``make check-floorplan-fault`` feeds every
case under ``tests/cases/floorplan_*`` to the check it belongs to and fails
unless each case is caught. It ran on the partition's global placement of
commit a92e02e plus the cases (later cases on bd42061), and printed::

    tests/cases/floorplan_chains_32.mk: caught
    FAIL SCAN_CHAINS is 32, not 24
    tests/cases/floorplan_layer_m7.mk: caught
    FAIL MAX_ROUTING_LAYER is M7, the partition routes up to M6
    tests/cases/floorplan_unconstrained_output.sdc: caught
    FAIL check_setup reports 3 lines
    tests/cases/floorplan_unmatched_constraint.sdc: caught
    FAIL constraint: [WARNING STA-0366] port 'lkp0_key*' not found.
    FAIL constraint: [WARNING STA-0471] set_false_path does nothing: one of its lists is empty.

The unconstrained case named both ends that lost their delays::

    Warning: There are 2 unconstrained endpoints.
      hreq0_credit
      hreq1_credit

A first version of that case called ``unset_output_delay`` without the
clock, so it matched no delay and was caught by the constraint reader
instead. It now names the clock, and ``check_setup`` catches it.

Two cases edit the check's own copy of the floorplan. Moving the last
key-store SRAM half over its neighbour failed both the script's overlap
test and the tool's placement check::

    FAIL macros u_key.g_sram\[2\].u_sram.u_macro and u_key.g_sram\[3\].u_sram.u_macro overlap
    FAIL check_placement: DPL-0033

Removing the VDD straps on M5 failed the grid check::

    FAIL power grid VDD: PSM-0069

Two more cases edit the floorplan check's copy of the placed partition.
Moving ``scan_in[0]`` to the west edge and cutting one flop's scan input
gave::

    FAIL pin scan_in[0] is not on the east edge where it belongs
    FAIL 1 signal pins off their edges
    FAIL chain 18 from scan_in[18] does not reach scan_out[18] (152 flops traced)
    FAIL 4533 of 4571 scan flops are on chains

A case now counts as caught only where its log holds a FAIL line, so an
edit script that stops with an error fails the target. The first version
of the broken-chain case did so, and had counted as caught.

Not tried yet: an off-grid macro, chains on a wrong clock, and any fault on
the pool's floorplan. Those checks have passed on every run so far but have
not been seen to fail.
