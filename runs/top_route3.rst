Top trial s4: placement, tree and global route on the delay-cell flow
=====================================================================

Trial s4 took the top through placement, its clock tree and global routing in a separate build,
on the RTL of commit 13e25f5 (response heads held by multiplexers) and the flow of commit 9a252cd
(delay cells for hold). The partitions came in as slc_tag's route-5 views and slc_bank's route-3
views, so the bank outline was the old 96.8 x 189 um and its timing the route-3 model. Figures that
rest on these views are estimates for the current partitions.

Placement
---------

place-top-s4 read -41.2 ps (TNS -1.04 ns), against -31.0 ps in place-top-s3. All of the worst
endpoints were the memory write strobes::

    mem_wr_ready (in)            arrives 450 ps into the cycle
    ... 20 cells through the line select and the mask OR ...
    mem_wr_strb[0]$_SDFFE_PN0P_/D   -41.2 ps

Clock tree
----------

The tree built at -471.8 ps, all of it on the write-data register's gate clones in the hub:
data_accept follows the banks' cmd_ready, which reaches the top at about 720 ps, and the clones'
enable needs 178 ps of setup on a clock that arrives early. After repair the stage read:

.. list-table::
   :header-rows: 1

   * - Top tree stage
     - cts-top-s3
     - cts-top-s4
   * - Setup WNS / TNS at SS
     - -89.2 ps / -4.8 ns
     - -105.4 ps / -8.6 ns
   * - Hold WNS at SS / FF
     - -24.5 / -27.2 ps
     - +7.2 / +7.4 ps
   * - Hold cells
     - 11,820 BUFx2
     - 9,189, delay cells allowed
   * - Register skew at SS
     - 62.5 ps
     - 40.4 ps

The delay cells closed hold at the tree stage for the first time. The 289 endpoints still failing
after repair (placement estimates, SS) fall in these groups:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst (ps)
     - Cause
   * - scan_out ports
     - 3
     - -101.8
     - u_bank0's chain ends cross the die to the east edge, about 290 ps of wire, timed in the
       functional mode against the port budget
   * - mem_wr_strb registers
     - 32
     - -99.5
     - mem_wr_ready through the line select, as at placement
   * - u_link_s stages
     - 80
     - -80.2
     - fab_s_in crosses u_bank2 on M7 unbuffered, about 190 ps of wire before the first buffer
   * - hub write-queue snoop response registers
     - 40
     - -67.7
     - snp_rsp_* cross u_bank3 the same way
   * - CPU skid entries
     - 62
     - -62.1
     - cpu_req_* cross u_bank0 and u_bank1 the same way
   * - fab_n_out ports
     - 39
     - -26.2
     - the output crossing of the same links

Two of these have RTL changes in commit 6c32b07, not yet placed: the write-data register holds
through a multiplexer, and the strobes of a new line's first beat and of the open line's second
beat are built from registers, so that mem_wr_ready only picks one. The crossings over the banks
are fixed by the floorplan: the ports stand on the north edge over the banks, and no cell can stand
on a bank, so their budgets must cover about 200 um of wire.

Global route
------------

The global route overflowed by 58 (34 on M6; cts-top-s3's database: 192) and read -394.1 ps before
repair. After repair it read::

    grt: repaired: ss setup worst slack -210.9 ps, total negative slack -29795.4 ps
    grt: repaired: ss hold worst slack 9.4 ps, total negative slack 0.0 ps
    grt: repaired: ff setup worst slack -17.9 ps, total negative slack -49.4 ps
    grt: repaired: ff hold worst slack -50.2 ps, total negative slack -450.1 ps

The worst endpoints are the crossings over the banks: fab_s_in into the u_link_s stages
(-210.9 ps) and snp_rsp_data into the write queue's response registers (-205.1 ps). The routed
wires over the banks are longer than the placement estimate, and nothing can buffer them there.
These ports need either their budgets, as the specification states them, met by wider or higher
wires over the banks, or the port registers moved to the banks' south edge with the wire as the
whole of their input path; neither is done yet. The trial went on into detailed routing in its
separate build and had not finished when this record was written.
