Flat timing at sign-off's corners
=================================

We ran ``make flat-timing FLAT_DIR=build/flat_corners`` on the pre-rebuild
pair, the partition of ctp_quad-d4-route3 and the top of ctp_top-d4-final after
its third ECO round (the ``eco`` result folders of both levels). Both levels are
to be rebuilt with the new reset RTL, and the target will be rerun on the new
pair.

The target now has sign-off extract each level itself
(``signoff run signoff/LEVEL.toml --only parasitics``, with its own output
folder ``build/signoff/LEVEL_flat_parasitics``). The slow sessions read the
slow SPEF (maximum RC) and the fast sessions the fast one (minimum RC), for the
top and for each of the four copies under its instance path::

    PASS  parasitics   3 of 3 items passed, 99 s     (ctp_quad)
    PASS  parasitics   3 of 3 items passed, 127 s    (ctp_top)
    top          .../ctp_top_flat_parasitics/parasitics/slow_1p08V_125C.spef (C_UNIT 1.12 PF)
    u_quad0      .../ctp_quad_flat_parasitics/parasitics/slow_1p08V_125C.spef (C_UNIT 1.12 PF)

Every driver was annotated in all four sessions, 138,094 cells, about three
minutes a func session and two a shift session. The target ends with
``flat_timing: 50 misses`` and fails.

Slack
-----

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS / TNS (ns)
     - hold WNS / TNS (ns), endpoints
     - flat-timing-final, setup / hold
   * - func, slow
     - -0.105 / -0.108
     - -0.054 / -0.229, 13
     - +0.129 / -0.040
   * - func, fast
     - +2.085
     - -0.147 / -7.044, 87
     - +1.984 / -0.165
   * - shift, slow
     - +2.654
     - -0.050 / -0.175, 8
     - +3.017 / -0.033
   * - shift, fast
     - +7.104
     - -0.144 / -6.753, 86
     - +6.950 / -0.161

The earlier run used the flow's nominal extraction and the top before its third
ECO round, so the change is not from the extraction alone. The setup miss is the
one that the top's sign-off leaves (``u_event_builder.u_output.q[15]``, -0.10),
and the ten worst hold misses of every session are at top outputs
(``trig_time``, and ``evt_valid`` at func, slow). The other hold endpoints were
not listed one by one.

How the port budgets count
--------------------------

Both SDC files set their port budgets against ``at_mean_arrival``, the register
nearest the mean clock arrival of every register that the session sees. In the
top's own sign-off the partitions are Liberty views, so only the top's 3,790
core registers make the mean. In a flat session the copies' 17,972 registers
count too. They sit 0.36 to 0.70 ns later than the top's at the slow corner,
so the reference moves into a partition:

.. list-table::
   :header-rows: 1

   * - corner
     - reference register (core_clk)
     - mean of all (ns)
     - top's mean (ns)
     - difference (ns)
   * - slow
     - ``u_quad3/u_link_merge.held_packet[158]``
     - 2.598
     - 2.154
     - +0.443
   * - fast
     - ``u_quad1/u_link_merge.held_packet[210]``
     - 1.194
     - 0.931
     - +0.264

``reg_clk`` reaches only top registers, so its reference does not move. The
top's output budgets therefore count from a clock 0.44 ns (slow) and 0.26 ns
(fast) later than at the top's sign-off, and 0.40 and 0.24 ns later in shift
mode. Each of these offsets is larger than the worst hold miss of its session,
so the misses at the top outputs follow from the reference and not from the
output paths.

We take this to match the interface. It makes every data port of ``ctp_top``
synchronous to the rising edge of ``clk``, with one clock for the whole chip
and no split between the top's registers and the partitions'. The links are
captured in the partitions' boundary registers, so the registers at the chip's
ports are partly the partitions' own, and the mean over every register is the
one clock that the ports are timed against. The partition budgets are read
differently. ``ctp_quad.sdc`` counts them from the mean of the partition's own
registers, and the interface holds one budget set in all four positions, so
the flat read-off below counts each copy's ports from that copy's own mean.

Partition port groups
---------------------

The groups and their budgets come from ``constraints/ctp_quad.sdc`` for each
mode. ``rst_n`` is held to its ``set_max_delay`` bound and is not read. Inputs
read the arrival at the first cells inside the copy, so the figure holds the
wire into the copy. Outputs read the output delay that the top's loads leave.
Late counts from the copy's late mean and is held to the -max budget, early from
its early mean and is held to the -min budget::

    mode   corner group          copy         late  budget  at                        early  budget  at                     status
    func   slow  links          u_quad0     3.648   3.900  link_data[255]           -0.132  -0.200  link_data[423]         pass
    func   slow  links          u_quad1     3.888   3.900  link_data[142]            0.149  -0.200  link_data[423]         pass
    func   slow  links          u_quad2     4.874   3.900  link_data[32]             0.423  -0.200  link_data[243]         MISS
    func   slow  links          u_quad3     3.388   3.900  link_data[255]            0.176  -0.200  link_data[431]         pass
    func   slow  south inputs   u_quad0     4.037   2.500  scan_in[0]               -0.337  -0.400  rdo_req_start[1]       MISS
    func   slow  south inputs   u_quad1     1.724   2.500  scan_in[5]               -0.123  -0.400  rdo_req_end[8]         pass
    func   slow  south inputs   u_quad2     1.125   2.500  scan_in[7]               -0.451  -0.400  cfg_run                MISS
    func   slow  south inputs   u_quad3     1.794   2.500  scan_in[6]               -0.161  -0.400  bin_time[8]            pass
    func   slow  readout valid  u_quad0     4.613   6.000  rdo_valid                 1.874   0.000  rdo_valid              pass
    func   slow  readout valid  u_quad1     5.925   6.000  rdo_valid                 1.826   0.000  rdo_valid              pass
    func   slow  readout valid  u_quad2     5.015   6.000  rdo_valid                 2.352   0.000  rdo_valid              pass
    func   slow  readout valid  u_quad3     5.117   6.000  rdo_valid                 1.862   0.000  rdo_valid              pass
    func   slow  full sums      u_quad0     3.693   5.000  psum_full[30]             1.792   0.000  psum_full[95]          pass
    func   slow  full sums      u_quad1     2.930   5.000  psum_full[43]             1.237   0.000  psum_full[29]          pass
    func   slow  full sums      u_quad2     3.587   5.000  psum_full[70]             1.620   0.000  psum_full[17]          pass
    func   slow  full sums      u_quad3     2.689   5.000  psum_full[37]             1.326   0.000  psum_full[71]          pass
    func   slow  other outputs  u_quad0     3.270   3.000  scan_out[7]               1.367   0.000  stat_dropped[2]        MISS
    func   slow  other outputs  u_quad1     2.939   3.000  scan_out[7]               1.235   0.000  stat_bin[12]           pass
    func   slow  other outputs  u_quad2     3.488   3.000  scan_out[7]               1.517   0.000  stat_future[1]         MISS
    func   slow  other outputs  u_quad3     2.510   3.000  scan_out[3]               0.916   0.000  scan_out[6]            pass
    func   fast  links          u_quad0     3.246   3.900  link_data[255]           -0.068  -0.200  link_data[423]         pass
    func   fast  links          u_quad1     3.359   3.900  link_data[142]            0.059  -0.200  link_data[423]         pass
    func   fast  links          u_quad2     3.682   3.900  link_data[32]             0.100  -0.200  link_data[243]         pass
    func   fast  links          u_quad3     3.181   3.900  link_data[255]            0.107  -0.200  link_data[431]         pass
    func   fast  south inputs   u_quad0     3.846   2.500  scan_in[3]               -0.171  -0.400  bin_time[13]           MISS
    func   fast  south inputs   u_quad1     0.820   2.500  scan_in[5]               -0.117  -0.400  rdo_req_end[8]         pass
    func   fast  south inputs   u_quad2     0.518   2.500  scan_in[7]               -0.372  -0.400  cfg_run                pass
    func   fast  south inputs   u_quad3     0.975   2.500  scan_in[6]               -0.153  -0.400  bin_time[8]            pass
    func   fast  readout valid  u_quad0     1.841   6.000  rdo_valid                 0.767   0.000  rdo_valid              pass
    func   fast  readout valid  u_quad1     2.367   6.000  rdo_valid                 0.810   0.000  rdo_valid              pass
    func   fast  readout valid  u_quad2     2.140   6.000  rdo_valid                 1.088   0.000  rdo_valid              pass
    func   fast  readout valid  u_quad3     2.013   6.000  rdo_valid                 0.749   0.000  rdo_valid              pass
    func   fast  full sums      u_quad0     1.460   5.000  psum_full[30]             0.786   0.000  psum_full[95]          pass
    func   fast  full sums      u_quad1     1.163   5.000  psum_full[89]             0.546   0.000  psum_full[29]          pass
    func   fast  full sums      u_quad2     1.635   5.000  psum_full[70]             0.741   0.000  psum_full[17]          pass
    func   fast  full sums      u_quad3     1.068   5.000  psum_full[37]             0.588   0.000  psum_full[71]          pass
    func   fast  other outputs  u_quad0     1.410   3.000  scan_out[7]               0.617   0.000  stat_dropped[2]        pass
    func   fast  other outputs  u_quad1     1.224   3.000  scan_out[7]               0.594   0.000  rdo_data[48]           pass
    func   fast  other outputs  u_quad2     1.633   3.000  scan_out[3]               0.753   0.000  stat_future[1]         pass
    func   fast  other outputs  u_quad3     1.027   3.000  scan_out[3]               0.487   0.000  scan_out[6]            pass
    shift  slow  links          u_quad0    10.643  10.000  link_data[255]           -0.137   0.000  link_data[423]         MISS
    shift  slow  links          u_quad1    10.882  10.000  link_data[142]            0.144   0.000  link_data[423]         MISS
    shift  slow  links          u_quad2    11.869  10.000  link_data[32]             0.419   0.000  link_data[243]         MISS
    shift  slow  links          u_quad3    10.382  10.000  link_data[255]            0.172   0.000  link_data[431]         MISS
    shift  slow  south inputs   u_quad0    10.631  10.000  scan_in[0]               -0.337   0.000  rdo_req_start[1]       MISS
    shift  slow  south inputs   u_quad1     1.724  10.000  scan_in[5]               -0.123   0.000  rdo_req_end[8]         MISS
    shift  slow  south inputs   u_quad2     1.125  10.000  scan_in[7]               -0.451   0.000  cfg_run                MISS
    shift  slow  south inputs   u_quad3     1.794  10.000  scan_in[6]               -0.161   0.000  bin_time[8]            MISS
    shift  slow  readout valid  u_quad0     4.613  10.000  rdo_valid                 1.874   0.000  rdo_valid              pass
    shift  slow  readout valid  u_quad1     5.925  10.000  rdo_valid                 1.826   0.000  rdo_valid              pass
    shift  slow  readout valid  u_quad2     5.015  10.000  rdo_valid                 2.352   0.000  rdo_valid              pass
    shift  slow  readout valid  u_quad3     5.117  10.000  rdo_valid                 1.862   0.000  rdo_valid              pass
    shift  slow  full sums      u_quad0     3.693  10.000  psum_full[30]             1.719   0.000  psum_full[95]          pass
    shift  slow  full sums      u_quad1     2.930  10.000  psum_full[43]             1.163   0.000  psum_full[29]          pass
    shift  slow  full sums      u_quad2     3.587  10.000  psum_full[70]             1.620   0.000  psum_full[17]          pass
    shift  slow  full sums      u_quad3     2.689  10.000  psum_full[37]             1.326   0.000  psum_full[71]          pass
    shift  slow  other outputs  u_quad0     3.270  10.000  scan_out[7]               1.367   0.000  stat_dropped[2]        pass
    shift  slow  other outputs  u_quad1     2.939  10.000  scan_out[7]               1.235   0.000  stat_bin[12]           pass
    shift  slow  other outputs  u_quad2     3.488  10.000  scan_out[7]               1.517   0.000  stat_future[1]         pass
    shift  slow  other outputs  u_quad3     2.510  10.000  scan_out[3]               0.916   0.000  scan_out[6]            pass
    shift  fast  links          u_quad0    10.242  10.000  link_data[255]           -0.072   0.000  link_data[423]         MISS
    shift  fast  links          u_quad1    10.355  10.000  link_data[142]            0.056   0.000  link_data[423]         MISS
    shift  fast  links          u_quad2    10.679  10.000  link_data[32]             0.097   0.000  link_data[243]         MISS
    shift  fast  links          u_quad3    10.177  10.000  link_data[255]            0.103   0.000  link_data[431]         MISS
    shift  fast  south inputs   u_quad0    10.442  10.000  scan_in[3]               -0.171   0.000  bin_time[13]           MISS
    shift  fast  south inputs   u_quad1     0.820  10.000  scan_in[5]               -0.117   0.000  bin_time[6]            MISS
    shift  fast  south inputs   u_quad2     0.518  10.000  scan_in[7]               -0.372   0.000  cfg_run                MISS
    shift  fast  south inputs   u_quad3     0.975  10.000  scan_in[6]               -0.153   0.000  bin_time[8]            MISS
    shift  fast  readout valid  u_quad0     1.841  10.000  rdo_valid                 0.767   0.000  rdo_valid              pass
    shift  fast  readout valid  u_quad1     2.367  10.000  rdo_valid                 0.810   0.000  rdo_valid              pass
    shift  fast  readout valid  u_quad2     2.140  10.000  rdo_valid                 1.088   0.000  rdo_valid              pass
    shift  fast  readout valid  u_quad3     2.013  10.000  rdo_valid                 0.749   0.000  rdo_valid              pass
    shift  fast  full sums      u_quad0     1.460  10.000  psum_full[30]             0.754   0.000  psum_full[95]          pass
    shift  fast  full sums      u_quad1     1.163  10.000  psum_full[89]             0.514   0.000  psum_full[29]          pass
    shift  fast  full sums      u_quad2     1.635  10.000  psum_full[70]             0.769   0.000  psum_full[17]          pass
    shift  fast  full sums      u_quad3     1.068  10.000  psum_full[37]             0.588   0.000  psum_full[71]          pass
    shift  fast  other outputs  u_quad0     1.410  10.000  scan_out[7]               0.617   0.000  stat_dropped[2]        pass
    shift  fast  other outputs  u_quad1     1.224  10.000  scan_out[7]               0.594   0.000  rdo_data[48]           pass
    shift  fast  other outputs  u_quad2     1.633  10.000  scan_out[3]               0.753   0.000  stat_future[1]         pass
    shift  fast  other outputs  u_quad3     1.027  10.000  scan_out[3]               0.487   0.000  scan_out[6]            pass

The links into ``u_quad2`` arrive 0.97 ns after their 3.9 ns budget at the slow
corner, as in flat-timing-final. The late south inputs and outputs in func mode
are the scan ports (``scan_in``, ``scan_out``), which carry nothing there but
keep the func budgets. The early misses are ``cfg_run`` and the request ports at
``u_quad2`` (func, slow) and every copy's south inputs in shift, where the
partition counts on a -min budget of 0.0 ns. In shift the links and the scan
inputs also miss their 10 ns budget, because the top gives its own pins the same
10 ns and the buffering adds to it.

Clock latency
-------------

::

    mode   corner clock     place     count     min    mean     max  offset  flag
    func   slow  core_clk  top        3790   1.904   2.154   2.459       -
    func   slow  core_clk  u_quad0    4493   2.694   2.845   3.081  +0.690  apart
    func   slow  core_clk  u_quad1    4493   2.397   2.547   2.783  +0.393  apart
    func   slow  core_clk  u_quad2    4493   2.704   2.854   3.091  +0.700  apart
    func   slow  core_clk  u_quad3    4493   2.368   2.519   2.755  +0.364  apart
    func   slow  core_clk  all       21762   1.904   2.598   3.091  +0.443
    func   slow  reg_clk   top         654   1.959   2.424   2.563       -
    func   slow  reg_clk   all         654   1.959   2.424   2.563  +0.000
    func   fast  core_clk  top        3790   0.801   0.931   1.115       -
    func   fast  core_clk  u_quad0    4493   1.238   1.311   1.459  +0.380  apart
    func   fast  core_clk  u_quad1    4493   1.103   1.176   1.325  +0.245  apart
    func   fast  core_clk  u_quad2    4493   1.314   1.387   1.536  +0.456  apart
    func   fast  core_clk  u_quad3    4493   1.054   1.126   1.275  +0.196  apart
    func   fast  core_clk  all       21762   0.801   1.194   1.536  +0.264
    func   fast  reg_clk   top         654   0.864   1.073   1.127       -
    func   fast  reg_clk   all         654   0.864   1.073   1.127  +0.000
    shift  slow  scan_clk  top        4444   1.904   2.194   2.563       -
    shift  slow  scan_clk  u_quad0    4493   2.694   2.845   3.081  +0.651  apart
    shift  slow  scan_clk  u_quad1    4493   2.397   2.547   2.783  +0.353  apart
    shift  slow  scan_clk  u_quad2    4493   2.704   2.854   3.091  +0.660  apart
    shift  slow  scan_clk  u_quad3    4493   2.368   2.519   2.755  +0.325  apart
    shift  slow  scan_clk  all       22416   1.904   2.593   3.091  +0.399
    shift  fast  scan_clk  top        4444   0.801   0.952   1.127       -
    shift  fast  scan_clk  u_quad0    4493   1.238   1.311   1.459  +0.359  apart
    shift  fast  scan_clk  u_quad1    4493   1.103   1.176   1.325  +0.224  apart
    shift  fast  scan_clk  u_quad2    4493   1.314   1.387   1.536  +0.436  apart
    shift  fast  scan_clk  u_quad3    4493   1.054   1.126   1.275  +0.175  apart
    shift  fast  scan_clk  all       22416   0.801   1.191   1.536  +0.239

Every copy is apart from the top's mean by more than 0.15 ns in both modes and
at both corners. The copies in the outer positions (``u_quad0``, ``u_quad2``)
are the latest, as the plan's clock-tree section describes.

Reset assertion
---------------

OpenSTA's ``sta_preset_clear_arcs_enabled`` is set to 1 for this section only.
Paths start at the flops of each synchronizer (``u_core_reset*``,
``u_register_clock.u_gate_reset*``, ``u_register_clock.u_register_reset*`` and
each copy's ``u_reset_sync*``), pass through at least one preset or clear arc
and end at a register's data pin. A register whose reset pin the same reset
input reaches (``core_rst_n`` or ``reg_rst_n``, traced back through the
synchronizers) is held in reset itself, so its data pins are counted as held and
left out::

    mode   corner synchronizer         input       clock     cleared   held outside     setup   miss      hold   miss
    func   slow  core reset           core_rst_n  core_clk    21747  44706     969    -4.477    752     2.673      0
    func   slow  core reset           core_rst_n  reg_clk     21747      0     117    -3.948     67     3.042      0
    func   slow  register clock gate  reg_rst_n   core_clk      657      3     320     2.039      0     2.202      0
    func   slow  register clock gate  reg_rst_n   reg_clk       657      1       0      none      0      none      0
    func   slow  register reset       reg_rst_n   core_clk      657   1811     701    -2.151     48     2.028      0
    func   slow  register reset       reg_rst_n   reg_clk       657   1810       0      none      0      none      0
    func   slow  u_quad0 reset        core_rst_n  core_clk    21747  12985     213    -2.323     12     3.273      0
    func   slow  u_quad1 reset        core_rst_n  core_clk    21747  12985     213    -2.341     16     3.258      0
    func   slow  u_quad2 reset        core_rst_n  core_clk    21747  12985     213    -2.373     18     3.228      0
    func   slow  u_quad3 reset        core_rst_n  core_clk    21747  12984     214    -2.325     15     3.272      0
    func   slow  u_quad3 reset        core_rst_n  reg_clk     21747      0       1    -0.010      1     6.162      0
    func   fast  core reset           core_rst_n  core_clk    21747  44706     969     2.950      0     1.025      0
    func   fast  core reset           core_rst_n  reg_clk     21747      0     117     3.204      0     1.202      0
    func   fast  register clock gate  reg_rst_n   core_clk      657      3     320     5.358      0     0.789      0
    func   fast  register clock gate  reg_rst_n   reg_clk       657      1       0      none      0      none      0
    func   fast  register reset       reg_rst_n   core_clk      657   1811     701     3.678      0     0.660      0
    func   fast  register reset       reg_rst_n   reg_clk       657   1810       0      none      0      none      0
    func   fast  u_quad0 reset        core_rst_n  core_clk    21747  12985     213     3.785      0     1.082      0
    func   fast  u_quad1 reset        core_rst_n  core_clk    21747  12985     213     3.776      0     1.073      0
    func   fast  u_quad2 reset        core_rst_n  core_clk    21747  12985     213     3.754      0     1.052      0
    func   fast  u_quad3 reset        core_rst_n  core_clk    21747  12984     214     3.784      0     1.081      0
    func   fast  u_quad3 reset        core_rst_n  reg_clk     21747      0       1     4.531      0     2.272      0
    shift  slow  none                 -           -               0      0       0      none      0      none      0
    shift  fast  none                 -           -               0      0       0      none      0      none      0

The paths start with a clock edge at the synchronizer, which is how both resets
will assert once the new RTL is in. On these netlists the resets still assert
through the synchronizers' own clear pins, without a clock, so the figures show
what the present reset trees would give on a clock-edge assertion. At the slow
corner they are too slow:

* A core reset reaches the AXI read data (``u_register_file.u_read_data``) on
  ``reg_clk`` 3.9 ns late, through the counters that it clears.
* It reaches the enable of the first hit-store SRAM (``A_MEN``), which has no
  reset, 4.5 ns late from the top's synchronizer and 2.3 ns late from each
  copy's own.
* A register reset reaches the time base on ``core_clk``
  (``u_timebase.candidate[47]``) 2.2 ns late, through the configuration
  register ``align_offset``.

The fast corner passes. In shift the synchronizers are bypassed and no such
path exists.

Misses and what went unchecked
------------------------------

::

    miss: func slow, setup -0.105 ns, hold -0.054 ns
    miss: func slow, links at u_quad2 MISS (late 4.874 against 3.900, early 0.423 against -0.200)
    miss: func slow, south inputs at u_quad0 MISS (late 4.037 against 2.500, early -0.337 against -0.400)
    miss: func slow, south inputs at u_quad2 MISS (late 1.125 against 2.500, early -0.451 against -0.400)
    miss: func slow, other outputs at u_quad0 MISS (late 3.270 against 3.000, early 1.367 against 0.000)
    miss: func slow, other outputs at u_quad2 MISS (late 3.488 against 3.000, early 1.517 against 0.000)
    miss: func slow, core_clk at u_quad0 +0.690 ns from the top, apart
    miss: func slow, core_clk at u_quad1 +0.393 ns from the top, apart
    miss: func slow, core_clk at u_quad2 +0.700 ns from the top, apart
    miss: func slow, core_clk at u_quad3 +0.364 ns from the top, apart
    miss: func slow, reset assertion from core reset to core_clk, setup -4.477 ns, hold 2.673 ns
    miss: func slow, reset assertion from core reset to reg_clk, setup -3.948 ns, hold 3.042 ns
    miss: func slow, reset assertion from register reset to core_clk, setup -2.151 ns, hold 2.028 ns
    miss: func slow, reset assertion from u_quad0 reset to core_clk, setup -2.323 ns, hold 3.273 ns
    miss: func slow, reset assertion from u_quad1 reset to core_clk, setup -2.341 ns, hold 3.258 ns
    miss: func slow, reset assertion from u_quad2 reset to core_clk, setup -2.373 ns, hold 3.228 ns
    miss: func slow, reset assertion from u_quad3 reset to core_clk, setup -2.325 ns, hold 3.272 ns
    miss: func slow, reset assertion from u_quad3 reset to reg_clk, setup -0.010 ns, hold 6.162 ns
    miss: func fast, setup 2.085 ns, hold -0.147 ns
    miss: func fast, south inputs at u_quad0 MISS (late 3.846 against 2.500, early -0.171 against -0.400)
    miss: func fast, core_clk at u_quad0 +0.380 ns from the top, apart
    miss: func fast, core_clk at u_quad1 +0.245 ns from the top, apart
    miss: func fast, core_clk at u_quad2 +0.456 ns from the top, apart
    miss: func fast, core_clk at u_quad3 +0.196 ns from the top, apart
    miss: shift slow, setup 2.654 ns, hold -0.050 ns
    miss: shift slow, links at u_quad0 MISS (late 10.643 against 10.000, early -0.137 against 0.000)
    miss: shift slow, links at u_quad1 MISS (late 10.882 against 10.000, early 0.144 against 0.000)
    miss: shift slow, links at u_quad2 MISS (late 11.869 against 10.000, early 0.419 against 0.000)
    miss: shift slow, links at u_quad3 MISS (late 10.382 against 10.000, early 0.172 against 0.000)
    miss: shift slow, south inputs at u_quad0 MISS (late 10.631 against 10.000, early -0.337 against 0.000)
    miss: shift slow, south inputs at u_quad1 MISS (late 1.724 against 10.000, early -0.123 against 0.000)
    miss: shift slow, south inputs at u_quad2 MISS (late 1.125 against 10.000, early -0.451 against 0.000)
    miss: shift slow, south inputs at u_quad3 MISS (late 1.794 against 10.000, early -0.161 against 0.000)
    miss: shift slow, scan_clk at u_quad0 +0.651 ns from the top, apart
    miss: shift slow, scan_clk at u_quad1 +0.353 ns from the top, apart
    miss: shift slow, scan_clk at u_quad2 +0.660 ns from the top, apart
    miss: shift slow, scan_clk at u_quad3 +0.325 ns from the top, apart
    miss: shift fast, setup 7.104 ns, hold -0.144 ns
    miss: shift fast, links at u_quad0 MISS (late 10.242 against 10.000, early -0.072 against 0.000)
    miss: shift fast, links at u_quad1 MISS (late 10.355 against 10.000, early 0.056 against 0.000)
    miss: shift fast, links at u_quad2 MISS (late 10.679 against 10.000, early 0.097 against 0.000)
    miss: shift fast, links at u_quad3 MISS (late 10.177 against 10.000, early 0.103 against 0.000)
    miss: shift fast, south inputs at u_quad0 MISS (late 10.442 against 10.000, early -0.171 against 0.000)
    miss: shift fast, south inputs at u_quad1 MISS (late 0.820 against 10.000, early -0.117 against 0.000)
    miss: shift fast, south inputs at u_quad2 MISS (late 0.518 against 10.000, early -0.372 against 0.000)
    miss: shift fast, south inputs at u_quad3 MISS (late 0.975 against 10.000, early -0.153 against 0.000)
    miss: shift fast, scan_clk at u_quad0 +0.359 ns from the top, apart
    miss: shift fast, scan_clk at u_quad1 +0.224 ns from the top, apart
    miss: shift fast, scan_clk at u_quad2 +0.436 ns from the top, apart
    miss: shift fast, scan_clk at u_quad3 +0.175 ns from the top, apart

* The port-group read-off is conservative for late inputs, because it holds the
  wire into the copy and the drive that the partition's own SDC adds at the pin.
* The reset assertion ends at register data pins only. Top outputs and clock
  gate enables are not read there.
* The typical corner is not timed flat, and the flat sessions carry no
  crosstalk.
* ``make flat-timing-test`` passes. It proves each new check on a bad input
  (a missing per-corner SPEF, the fast SPEF in a slow session, the partition's
  SPEF on the top, a link budget of 0.5 ns, and a report without its reset
  section). The latency flag, the slack misses and the reset-assertion misses
  are seen on a top without its clock tree, not on an input of their own in
  ``tests/cases``. It ran on the
  base databases of the rebuild that had started, so its top was the new reset
  RTL at placement::

    flat_timing: fail, top SPEF '.../slow_only/fast_1p32V_m40C.spef' not found
    flat_timing: fail, top SPEF '.../tests/cases/fast_quad_header.spef' is not extracted for the slow corner
    flat_timing: fail, top SPEF '.../tests/cases/slow_quad_header.spef' is an extraction of ctp_quad, not ctp_top
    flat_timing: fail, .../missing_section/flat_timing.rpt has no section RESET ASSERTION
