First clock tree and global route of the partitions
===================================================

Run backend-1 took slc_bank from its placement through the clock tree, global route and the first
pass of detailed routing, and slc_tag through the clock tree, at commit bb077d7 with the stages of
mk/backend.mk (6 threads for the bank, 3 for the tag). Neither level reached a routed database, so
there is no GDS, no abstract and no sign-off verdict at either level yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - slc_bank
     - slc_tag
   * - Setup WNS after the clock tree, SS / FF (ps)
     - -118.9 / +52.9
     - -162.5 / +96.5
   * - Hold WNS after the clock tree, SS / FF (ps)
     - +11.1 / -0.3
     - +21.4 / +6.3
   * - Setup WNS at global route after repair, SS / FF (ps)
     - -165.5 / -7.1
     - -419.5 before repair
   * - Hold WNS at global route after repair, SS / FF (ps)
     - +7.1 / -34.5
     - -22.2 / -33.2 before repair
   * - Global-route overflow (worst layers)
     - 6,359 (M3 3,578, M2 1,679)
     - 6,992 (M2 2,899, M3 2,144)
   * - Detailed-route violations after the first pass
     - 29,792 (stopped)
     - not started
   * - Clock insertion at SS after the tree (ps)
     - 205 to 353, skew 148
     - 194 to 281, skew 86

Diagnosis.

* Congestion. In slc_bank every cell sits in the two logic channels of about 12 um between the
  facing macro pairs, at 87% of the core with the macros, and the 256-bit lane buses run up the same
  channels. M2 and M3 overflow while M4 and M5 are half used or less. In slc_tag the logic column
  at 70% overflows the same way. Detailed routing of the bank was started against the rule of
  starting only with no overflow, to see how far it gets, and did not converge. The floorplans need
  wider channels or a lower utilization than the specification's starting point before the next
  route.
* Clock-gate enables. slc_bank_queue enables its beat-data clock gates from cmd_valid, which arrives
  600 ps into the cycle by the partition budget. Once the tree exists each gate is clocked 110 to
  200 ps ahead of its registers and needs 75 to 110 ps of setup, so the gating checks miss by about
  100 ps. Cloning the gates per group of about 12 registers did not help (-119 ps). The fix is in
  the RTL: enable the beat registers from a register, or give the beat data plain register
  enables.
* Skew. Registers behind the gates sit 60 to 100 ps after ungated ones, because the tree stops at
  the gates. Letting the tree balance through them made it worse (188 ps of skew).

Nothing here met the 30 ps boundary skew of the plan.

Second clock tree of slc_bank (run backend-2, commit after 54adb1a). Once the hub drove the banks'
command pins from its command stations, the top's second placement used at most 495 ps of the
cycle up to a bank's cmd_* pins, so the bank's cmd_* input budget was cut from 600 to 500 ps, which
the top now meets. That gives the clock-gate enables of the command queue the 100 ps they lacked::

    cts: repaired: ss setup worst slack -2.1 ps, total negative slack -2.6 ps
    cts: repaired: ss hold worst slack 10.8 ps, total negative slack 0.0 ps
    cts: repaired: ff setup worst slack 123.6 ps, total negative slack 0.0 ps
    cts: repaired: ff hold worst slack 6.2 ps, total negative slack 0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure, slc_bank after the clock tree
     - backend-1
     - backend-2
   * - Setup WNS at SS (ps)
     - -118.9
     - -2.1
   * - Setup TNS at SS (ps)
     - -17,021
     - -2.6
   * - Hold WNS at SS / FF (ps)
     - +11.1 / -0.3
     - +10.8 / +6.2
   * - Clock insertion at SS (ps)
     - 205 to 353
     - 203 to 370

Placement itself met setup with +17.5 ps. The skew of 167 ps and the congestion of the logic channels
are unchanged, so global route was not run again.
