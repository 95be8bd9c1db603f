Hold ECO on the routed partition
================================

The six hold misses of slc_tag's route-3 (-16.0 ps at FF, scan-in paths between u_lookup.s4_dirty
flops and one SRAM write-data pin) sit on cells that are already at the slowest threshold, so the
threshold ECO cannot lengthen them. A new stage between the threshold ECO and the final database,
flow/hold_eco.tcl (5_4_hold.odb), inserts delay cells on the routed database:

- It times every corner on the threshold ECO's extraction, which still holds because a threshold
  swap keeps every wire and pin, and collects the endpoints under 8 ps of hold at any corner.
- Before each such pin it inserts an HB1xp67 and grows it to HB2, HB3 or HB4, or puts another in
  front (three at most), until the pin has its margin. A step that takes the pin's setup slack at
  SS under 8 ps is undone.
- It legalizes the new cells with every other cell locked, removes the wires of the nets whose
  pins changed, reroutes incrementally and checks antennas. The router runs again without the
  wires of the nets it names if it stops on a pin without access (DRT-1231).

Run hold-eco-1 took slc_tag's route-3 database through it (flow of 1518e65 with the new stage,
4 threads, 34 minutes, 24 of them in detailed routing)::

    hold: before: ff hold worst slack -16.0 ps, total negative slack -53.1 ps
    hold: 38 endpoints within 8 ps
    hold: 38 delay cells, 0 endpoints still within 8 ps
    [INFO DRT-0199]   Number of violations = 82 ... 16 ... 13 ... 1 ... 1 ... 0
    [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - SS
     - +8.1
     - +8.0
     - +16.1
     - +24.0
   * - FF
     - +101.2
     - +101.2
     - -16.0
     - +7.6
   * - TT
     - +67.9
     - +67.9
     - +1.1
     - +13.4

A whole sign-off run of that database (not recorded in runs/signoff.csv, whose slc_tag rows are
route-3's) passed slack and clocks and left only the electrical item open (65 scan_en pins at up
to 0.358 ns). The router rerouted about nine clock nets beside the new cells, which moved the
worst setup path by 0.005 ps and changed the Liberty views by a few tenths of a picosecond.

The same stage on slc_bank's route-3 database (hold-eco-1, bank) found 9 endpoints under 8 ps and
inserted 9 cells; detailed routing went from 185 violations to 0 in seven passes, and the final
report reads setup -28.1 ps at SS (from -29.2) and hold +8.8 ps at FF (from +3.9).

Not yet run: the path that copies the database when nothing is under the margin, the setup undo
and chains of more than one cell (every endpoint had 113 ps or more of setup slack), and the router
retry. The recorded partition runs and the top's route-1 predate the stage, so the next run of make
reruns both partitions from it, and the top after them.
