flat-timing-resets
==================

``make flat-timing`` on the final pair of this build: the partition
ctp_quad-d4-route3 (its ECO variant, signed off again at e66ad07) and the top
ctp_top-d4-resets (ECO variant, commit 7a3812d). Both netlists are read flat,
with sign-off's extraction of each corner on the top and on each copy, in func
and shift at the slow and fast corners, two sessions of two threads at a time
(139,451 cells, 130 to 200 s a session). The script ends with
``flat_timing: 1 misses``: the reset assertion row below. No timing path and no
port group misses.

Slack
-----

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - hold WNS (ns)
     - flat-timing-trunk, setup / hold
   * - func, slow
     - +0.080
     - +0.274
     - +0.121 / +0.220
   * - func, fast
     - +2.677
     - +0.054
     - +2.206 / +0.063
   * - shift, slow
     - +4.352
     - +0.274
     - +3.298 / +0.213
   * - shift, fast
     - +7.698
     - +0.054
     - +7.373 / +0.014

The output budgets are referenced as in the interface: each port's delay
counts from the mean clock arrival at the registers of its own level, and in
the flat session from the mean of the top's registers, which the partitions'
registers meet within the latency table below.

Port budgets
------------

Every port group of every copy is within the partition's budget in both modes
at both corners. The scan ports, which missed in func on flat-timing-trunk,
now face a top register on either side::

    mode   corner group          copy         late  budget  at                        early  budget  at                     status
    func   slow  south inputs   u_quad2     0.821   2.500  scan_in[5]                0.262  -0.400  cfg_run                pass
    func   slow  other outputs  u_quad0     2.680   3.000  rdo_last                  0.670   0.000  psum_col[19]           pass

.. list-table::
   :header-rows: 1

   * - figure, func slow
     - flat-timing-trunk
     - flat-timing-resets
   * - ``scan_in`` arrival (budget 2.5 ns)
     - 4.240 (``u_quad0``)
     - at most 0.927, the south inputs' latest at any copy (``u_quad2/scan_in[5]`` at 0.821 is its copy's latest)
   * - ``scan_out`` (budget 3.0 ns)
     - 3.10 to 3.32 (hops between partitions)
     - at most 2.680, the other outputs' latest at any copy

Clock latency
-------------

Offset of each copy's mean register latency from the top's own (ns); the
target is within 0.15 ns:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - u_quad0
     - u_quad1
     - u_quad2
     - u_quad3
   * - func, slow
     - +0.131
     - +0.025
     - +0.030
     - +0.120
   * - func, fast
     - +0.060
     - -0.013
     - -0.019
     - +0.051
   * - shift, slow
     - +0.123
     - +0.017
     - +0.023
     - +0.113
   * - shift, fast
     - +0.059
     - -0.014
     - -0.019
     - +0.050

Reset assertion
---------------

The script now gives each register to its own clock (the register clock's
registers were also counted under the core clock, which reaches them through
the gate) and counts a row as a miss only where the clock keeps running while
that reset is asserted. A register or SRAM word of the reset's own domain that
no reset clears holds an arbitrary value after it, as after power-up, which the
four-state bench starts from. In func, scan data pins are left out, because
``scan_en`` is held low. On a top without its clock tree and with 1 ns of the
core period left (``make flat-timing-test``), the check fails on the register
reset's path into the core and keeps the core reset's own negative row out of
the misses, as it must.

Func, slow::

    synchronizer         input       clock     cleared   held outside     setup   miss      hold   miss  domain
    core reset           core_rst_n  core_clk    21562  22510    1229    -5.635    846     2.300      0  in_reset
    register clock gate  reg_rst_n   core_clk      102      2     320    -0.106     35     3.840      0  running
    register clock gate  reg_rst_n   reg_clk       102     42     553    -2.976    313     4.652      0  in_reset
    register reset       reg_rst_n   reg_clk       102    138     553     7.993      0     1.773      0  in_reset
    u_quad0 reset        core_rst_n  core_clk    21562   8496     213    -2.308     11     3.290      0  in_reset

.. list-table::
   :header-rows: 1

   * - running domain, func slow
     - flat-timing-trunk
     - flat-timing-resets
   * - core reset into the register clock
     - -3.669 (AXI read data)
     - no path
   * - register reset and its gate into the core clock
     - -5.877 (time base)
     - -0.106 (status counters)

The one remaining path runs from the gate's reset through the clear of
``reg_phase`` (2.3 ns in a reset tree that also drives the settings' clear) into
the counters' COMMAND clear select. It changes a count only when a register
reset asserts in the core cycle after a COMMAND clear. It stands in
``signoff/pending`` (``flat-timing-reset-assertion``), with its fix. The fast
corner passes.

What was not checked
--------------------

* No typical corner and no crosstalk in the flat sessions.
* The rows held in reset rest on the four-state bench and on the clear through
  data inputs of what the other domain samples. The settings' clear at the
  third edge relies on the reset term controlling their data inputs while the
  register interface's own clear still settles (in_reset row of the register
  clock, -2.976 ns); this is not proven at gate level.
