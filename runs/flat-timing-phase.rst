flat-timing-phase
=================

``make flat-timing`` on the final pair of this build: the partition
ctp_quad-d4-route3 (its ECO variant) and the top ctp_top-d4-phase (ECO variant;
RTL at e27c5b3, third ECO round at 9fa7b9a). Both netlists are read flat, with
sign-off's extraction of each corner on the top and on each copy, in func and
shift at the slow and fast corners, two sessions of two threads at a time
(139,247 cells, 138 to 223 s a session, 551 s in all with the extraction). The
script ends with ``flat_timing: no misses``.

Slack
-----

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - hold WNS (ns)
     - flat-timing-resets, setup / hold
   * - func, slow
     - +0.121
     - +0.269
     - +0.080 / +0.274
   * - func, fast
     - +2.714
     - +0.065
     - +2.677 / +0.054
   * - shift, slow
     - +4.292
     - +0.177
     - +4.352 / +0.274
   * - shift, fast
     - +7.707
     - +0.031
     - +7.698 / +0.054

The output budgets are referenced as in the interface: each port's delay
counts from the mean clock arrival at the registers of its own level, and in
the flat session from the mean of the top's registers, which the partitions'
registers meet within the latency table below.

Port budgets
------------

Every port group of every copy is within the partition's budget in both modes
at both corners. The latest of each group at the slow corner in func::

    mode   corner group          copy         late  budget  at                        early  budget  at                     status
    func   slow  links          u_quad1     3.357   3.900  link_data[255]            0.150  -0.200  link_data[423]         pass
    func   slow  south inputs   u_quad3     1.009   2.500  bin_time[5]               0.250  -0.400  bin_time[13]           pass
    func   slow  readout valid  u_quad2     4.935   6.000  rdo_valid                 1.749   0.000  rdo_valid              pass
    func   slow  full sums      u_quad2     3.777   5.000  psum_full[28]             0.828   0.000  psum_full[22]          pass
    func   slow  other outputs  u_quad0     2.221   3.000  rdo_last                  0.667   0.000  psum_col[14]           pass

The earliest arrival of any group is the links of ``u_quad0`` at the fast
corner, -0.016 ns against the budget of -0.200 ns.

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
     - +0.146
     - +0.008
     - +0.080
     - +0.058
   * - func, fast
     - +0.081
     - -0.014
     - +0.003
     - +0.028
   * - shift, slow
     - +0.127
     - -0.011
     - +0.061
     - +0.039
   * - shift, fast
     - +0.072
     - -0.023
     - -0.006
     - +0.020

``u_quad0`` at the slow corner in func is 4 ps inside the target.

Reset assertion
---------------

Func, slow::

    synchronizer         input       clock     cleared   held outside     setup   miss      hold   miss  domain
    core reset           core_rst_n  core_clk    21562  22510    1229    -6.176    852     2.025      0  in_reset
    register clock gate  reg_rst_n   core_clk      102      2       0      none      0      none      0  running
    register clock gate  reg_rst_n   reg_clk       102     42     553    -2.910    373     5.162      0  in_reset
    register reset       reg_rst_n   reg_clk       102    138     553     8.305      0     1.983      0  in_reset
    u_quad0 reset        core_rst_n  core_clk    21562   8496     213    -2.308      9     3.290      0  in_reset

.. list-table::
   :header-rows: 1

   * - running domain, func slow
     - flat-timing-resets
     - flat-timing-phase
   * - register reset and its gate into the core clock
     - -0.106 (status counters, through ``reg_phase``'s clear)
     - no path
   * - core reset into the register clock
     - no path
     - no path

The counters now read a copy of the phase that clears through its data input
(the plan, RTL freeze), so no clear arc of the register reset reaches a
register of the core clock. The fast corner passes every row.

The row of the register clock gate into the register clock (-2.910 ns, 373
endpoints) is the domain in reset: the gate reset's clear of the register
interface's own registers reaches the 553 settings' data inputs before their
clear at the third edge. ``make check-settings-clear`` shows on this netlist
that with the gate reset low every one of those data inputs is its reset value
by constant propagation, so that path cannot change what the settings take.

What was not checked
--------------------

* No typical corner and no crosstalk in the flat sessions.
* The reset assertion rows of the domain in reset are reported, not counted.
