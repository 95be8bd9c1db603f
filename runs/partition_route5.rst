Partitions on the current flow (route-5)
========================================

route-5 rebuilt both partitions from make, on the flow and RTL of commits ccdef1a to 8c6be04. It
was the first run with the hold stage in the flow, and it brought these changes:

- slc_bank's command queue enables its beat gates from registers: the free entry at the write
  pointer and the open write's entry take cmd_data on every cycle. route-3 had missed by -29.9 ps
  from cmd_valid to those gates.
- repair_design keeps data nets to 40 loads (flow/rc.tcl). In route-4, one select net of slc_tag
  drove 117 loads from a BUFx24 and read 0.35 ns of slew at FF.
- The tree and route stages hold every clock net and every cell that drives one from repair, as
  the top's tree stage does (protect_clock_tree in flow/balance.tcl).
- A threshold swap after the hold stage (5_5_swap.odb, flow/eco.tcl run on the hold stage's
  routing).

slc_tag signed off
------------------

slc_tag's hold stage placed 16 delay cells, and its router then stopped on two flop pins without
an access point (DRT-1231), far from the new cells. Removing the wires of the new cells'
neighbours did not help. The stage now removes every signal wire in that case and routes the
whole partition again on its guides (flow/hold_eco.tcl), which finished clean. The new wires cost
setup a few ps, so a whole run then missed by -2.2 ps on three endpoints, all with RVT and LVT
cells on the path. The swap stage put 40 cells on those paths to SLVT::

    final: ss setup worst slack 1.1 ps, total negative slack 0.0 ps
    final: ff hold worst slack 7.4 ps, total negative slack 0.0 ps
    SIGNOFF PASS slc_tag: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The slews that route-3 and route-4 left (up to 0.358 ns at SS and 0.349 ns at FF) are gone: the
fanout limit split 93 nets at placement. The run is recorded in runs/signoff.csv. The scan shift
script flushed all six chains of 964 flops on the final netlist.

.. list-table::
   :header-rows: 1

   * - slc_tag
     - route-3
     - route-4 (trial)
     - route-5
   * - Setup WNS at SS, sign-off (ps)
     - +9.7
     - +9.0 (final report)
     - +1.1
   * - Hold WNS at FF, sign-off (ps)
     - -16.0
     - +8.3 (final report)
     - +7.4
   * - Pins over 0.32 ns
     - 65 at SS
     - 14 at TT, 32 at FF
     - 0
   * - Verdict
     - FAIL
     - FAIL (not recorded)
     - PASS

slc_bank not finished
---------------------

slc_bank's tree stage met setup (+0.7 ps) and hold, with the queue's gates no longer on the worst
paths. Its global route overflowed by 74, 60 of it on M2, and its repair ended at -41.1 ps, from
the queue's read pointer into the SRAM write data, with the SRAMs clocked 42 ps before the pointer.
Detailed routing then converged slowly: 11,981 violations after the first pass, 3,483 after the
third, 196 after the fifteenth and 378 after the nineteenth, nearly all in the south strip at x 60
to 80 um, where the pins enter and the SRAM address nets turn. route-3 had reached 0 after seven
passes. The run was stopped after 24 passes, at 875 violations, with no sign of converging; the
likely cause is the fanout limit's new buffers in that strip (203 at placement, 107 after the tree,
169 at global route), not yet shown. slc_bank has no route-5 database after global route.

Found on the way
----------------

In slc_tag's global route, one PLRU row's registers were clocked 120 ps after the mean (477 ps
against about 358 ps at SS) after the stage's repair, although the balancing had left every leaf
within 21 ps: the delay cells ahead of that leaf had been moved by the legalization of the repair
buffers. The top's stages hold the clock cells in place around that legalization; the partitions'
stages do not yet. The hold stage covered it with two delay cells.
