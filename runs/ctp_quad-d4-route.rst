ctp_quad at D = 4, routed with stitched scan chains
===================================================

The partition from RTL to GDS at commit c04b9a7 (flow settings) with the scan
chains stitched after global placement, 4 threads, 33 minutes in all. This is
the database of the first full ``signoff run`` of the partition.

After the first route (ctp_quad-d4-route-trial) the chains were stitched. They
add a serpentine of about 80 mm of wire, and the channel between the SRAM
banks, now 60 um high, overflowed at its west mouth again (46 tracks over, most
of them at the channel's corners). The channel went to 90 um. The flow's
global route then ended with no overflow, and detailed routing with no
violations after 20 minutes (7,354 violations after the first pass).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells (with fill excluded)
     - 26,212
   * - standard-cell area
     - 525,350 um2, 52.3% of the core (59.8% with the SRAMs)
   * - utilization at the start of placement
     - 51.97% (``make check-utilization``)
   * - scan chains
     - 8 of 561 or 562 flops; ``make scan-shift-ctp_quad`` passes every chain on the routed netlist
   * - flow's final setup WNS (slow, its own parasitics)
     - -0.18 ns
   * - flow's final hold WNS
     - +0.02 ns
   * - global route overflow
     - 0
   * - detailed route violations
     - 0
   * - TopMetal2 spacing (``make check-tm2-ctp_quad``)
     - no TopMetal2 in the partition, pass

Sign-off
--------

``signoff run signoff/ctp_quad.toml`` (all checks, both modes, 4 jobs)::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    4 of 4 items passed
    FAIL  electrical   14 of 19 items passed
            fail slew/func/slow_1p08V_125C: 16 pins over; worst u_block_popcount.block_count[89]/D 2.747 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _35090_/X 321.2 fF (at most 300)
            fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[0], ...
    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.6087 ns, u_hit_store.g_bank[1].u_sram.rdata[30]/Q to
                 u_readout_scan.check_hit/D; 2 of 9164 endpoints miss, by 0.8211 ns in all
    FAIL  clocks       8 of 10 items passed
            fail slew/func/typ_1p20V_25C: 167.12 ps (at most 150), u_readout_scan.check_word[23]/CLK; 2 of 4491 pins over

The remaining checks are in the table of the README, with the run that gave
them.

Diagnosis:

* The worst setup path runs from a bank's read register in the channel to the
  readout scanner beside the south pins, about 1 mm of wire, through the bank
  multiplexer and the window compare. Its drivers are small cells (a flop with
  1.07 ns of slew on 0.21 pF, an ``a221oi_1`` with 1.88 ns). The flow's estimate
  read -0.18 ns; extraction at the slow corner with maximum RC reads 0.43 ns
  more. The flow's repair after global route stopped at -0.02 ns on it.
* Slew and capacitance misses are 10% over the limit on long nets, with the
  flow repairing at a 20% margin.
* The last flop of each chain drives its own logic and the port, and the
  port buffers were inserted before the chains existed.
* Two clock pins behind one clock gate in the readout scanner see 167 ps of
  slew at the typical corner, against 150 ps.

Fixes for the next run: a buffer of its own on each ``scan_out``, and repair
margins of 40% on slew and 30% on capacitance. The readout path needs a
pipeline stage or a placement bound, and is listed as open.
