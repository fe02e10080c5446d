Runs
====

One row per flow run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and 225 ps setup uncertainty, ideal clocks before
the clock tree, and from ``signoff run`` (propagated clocks, extracted
parasitics) where marked. Hold is at the fast corner. Overflow and DRC are only
known after global and detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - `ctp_quad-d8-place`_
     - 1ad740b
     - ctp_quad, D = 8
     - placement
     - +0.054
     - 0.00
     - +0.001
     - not run
     - not run
     - 645,935
   * - `ctp_quad-d4-place`_
     - 256ad9e
     - ctp_quad, D = 4
     - placement
     - +0.062
     - 0.00
     - +0.044
     - not run
     - not run
     - 642,565

   * - `ctp_top-d4-place`_
     - 8d3c019
     - ctp_top, D = 4
     - placement, global route
     - -2.017
     - -35.5
     - +0.004
     - 8 gcells by one track
     - not run
     - 464,494 (standard cells only)

   * - `ctp_top-d4-place-staging`_
     - acb32e0
     - ctp_top, D = 4
     - placement
     - -0.82
     - -4.82
     - +0.005
     - not run
     - not run
     - 473,252 (standard cells only)

   * - `ctp_top-d4-place-counters`_
     - a050211
     - ctp_top, D = 4
     - placement
     - -0.01
     - -0.01
     - +0.003
     - not run
     - not run
     - 464,466 (standard cells only)
   * - `ctp_quad-d4-route-trial`_
     - cca8d14
     - ctp_quad, D = 4, chains not stitched
     - GDS, sign-off
     - -0.397 (sign-off)
     - -1.62 (sign-off)
     - -0.040 (sign-off)
     - 3,173, then 0 with the banks face to face
     - 0
     - not recorded
   * - `ctp_quad-d4-route`_
     - c04b9a7
     - ctp_quad, D = 4
     - GDS, sign-off
     - -0.609 (sign-off)
     - -0.82 (sign-off)
     - met (sign-off)
     - 0
     - 0
     - 525,350 (standard cells only)
   * - `ctp_quad-d4-route2`_
     - 884b7f3
     - ctp_quad, D = 4
     - GDS, sign-off
     - -0.355 (sign-off)
     - -1.07 (sign-off)
     - -0.179 (sign-off)
     - 0
     - 0
     - 527,622 (standard cells only)
   * - `ctp_top-d4-route`_
     - 884b7f3
     - ctp_top, D = 4
     - GDS, sign-off (`ctp_top-d4-signoff`_)
     - -1.20 (sign-off)
     - -12.65 (sign-off)
     - -0.172 (sign-off)
     - 0
     - 0
     - 567,582 (standard cells only)
   * - `flat-timing-first`_
     - 884b7f3
     - both levels, flat
     - flat timing
     - -1.153
     - -716.9
     - -0.167
     - 
     - 
     - 

   * - `ctp_quad-d4-eco-trial`_
     - 4ae5089
     - ctp_quad, D = 4
     - timing ECO on ctp_quad-d4-route2
     - +0.089 (sign-off)
     - 0.00 (sign-off)
     - +0.053 (sign-off)
     - 
     - 0 (router)
     - 
   * - `ctp_top-d4-eco-trial`_
     - 2ef99ac
     - ctp_top, D = 4, views of ctp_quad-d4-route2
     - timing ECO, timing checks only
     - -0.552 (sign-off)
     - -1.93 (sign-off)
     - +0.027 (sign-off)
     - 0
     - 0 (router)
     - 
   * - `ctp_quad-d4-route3`_
     - 9ef8c1c
     - ctp_quad, D = 4
     - GDS, two ECO rounds, sign-off PASS
     - +0.121 (sign-off)
     - 0.00 (sign-off)
     - +0.066 (sign-off)
     - 0
     - 0
     - 536,790 (standard cells and SRAMs)
   * - `flat-timing-final`_
     - 9ef8c1c
     - both levels, flat
     - flat timing
     - +0.129
     - 0.00
     - -0.165 (outputs)
     - 
     - 
     - 
   * - `ctp_top-d4-final`_
     - 9ef8c1c
     - ctp_top, D = 4
     - GDS, three ECO rounds, sign-off OPEN
     - -0.105 (sign-off)
     - -0.11 (sign-off)
     - +0.050 (sign-off)
     - 0
     - 0
     - 588,250 (standard cells and SRAMs)
   * - `ctp_top-d4-td-place`_
     - 48596bc
     - ctp_top, D = 4, timing-driven placement
     - stopped after global placement (FLW-0962)
     - -3.26 (placer)
     - not read
     - not read
     - not run
     - not run
     - not read
   * - `parasitics-correlation`_
     - 48596bc
     - both levels, routed pair of 9ef8c1c
     - parasitic estimates against sign-off's extraction
     - 
     - 
     - 
     - 
     - 
     - 
   * - `flat-timing-corners`_
     - f7ac339
     - both levels, flat, pre-rebuild pair
     - flat timing, sign-off's extraction per corner
     - -0.105
     - -0.11
     - -0.147
     - 
     - 
     - 
   * - `ctp_top-d4-trunk`_
     - 857b755
     - ctp_top, D = 4, partition trunk
     - GDS, three ECO rounds, sign-off PASS
     - +0.123 (sign-off)
     - 0.00 (sign-off)
     - +0.020 (sign-off)
     - 0
     - 0
     - 602,310 (standard cells and SRAMs)
   * - `flat-timing-trunk`_
     - 857b755
     - both levels, flat
     - flat timing, sign-off's extraction per corner
     - +0.121
     - 0.00
     - +0.014
     - 
     - 
     - 
   * - `ctp_top-d4-resets`_
     - 7a3812d
     - ctp_top, D = 4, clears through data inputs, chains restitched
     - GDS, three ECO rounds, sign-off PASS
     - +0.080 (sign-off)
     - 0.00 (sign-off)
     - +0.054 (sign-off)
     - 0
     - 0
     - 611,435 (standard cells and SRAMs)
   * - `flat-timing-resets`_
     - 7a3812d
     - both levels, flat
     - flat timing, sign-off's extraction per corner
     - +0.080
     - 0.00
     - +0.054
     - 
     - 
     - 
   * - `ctp_top-d4-phase`_
     - 9fa7b9a
     - ctp_top, D = 4, counters' phase copy
     - GDS, three ECO rounds, sign-off PASS
     - +0.182 (sign-off)
     - 0.00 (sign-off)
     - +0.019 (sign-off)
     - 0
     - 0
     - 608,651 (standard cells and SRAMs)
   * - `flat-timing-phase`_
     - 9fa7b9a
     - both levels, flat
     - flat timing, sign-off's extraction per corner
     - +0.121
     - 0.00
     - +0.031
     - 
     - 
     - 

   * - `release-1.0`_
     - 34fb032
     - both levels, from a clean checkout
     - GDS, sign-off ``--release`` PASS at both levels, own checks, hand-off
     - +0.121 / +0.182 (sign-off)
     - 0.00
     - +0.066 / +0.019 (sign-off)
     - 0
     - 0
     - partition and top as in ctp_quad-d4-route3 and ctp_top-d4-phase (byte-identical databases)
   * - `r1_1-eco-trials`_
     - 3ea972c
     - both levels, release 1.1 functional ECO on release 1.0
     - partition: detailed route clean, stopped on the antenna reroute; top (1.0 views): routed, equiv PASS
     - not run
     - not run
     - not run
     - partition: congested at the bank channel's west end
     - 0 after the first detailed route
     - partition netlist at 53.07% starting utilization
   * - `release-1.1`_
     - 2576a33
     - both levels, from a clean checkout: release 1.0, then the 1.1 change
     - GDS, sign-off ``--release`` PASS at both 1.1 levels, own checks, hand-off
     - +0.102 / +0.173 (sign-off)
     - 0.00
     - +0.051 / +0.065 (sign-off)
     - 0
     - 0
     - databases byte-identical to those signed off in r1_1-eco-trials
   * - `r1_2-metal-eco`_
     - fa2029e
     - both levels, the metal-only change on release-1.1's databases
     - GDS, sign-off PASS at both 1.2 levels (``--record``, ``--release``), own checks
     - +0.102 / +0.173 (sign-off)
     - 0.00
     - +0.051 / +0.065 (sign-off)
     - 0
     - 0
     - cells unchanged (0 added, removed, resized, moved); 1 and 5 nets rerouted
   * - `release-1.2`_
     - 02eb3c3
     - both levels, from a clean checkout: releases 1.0 and 1.1, then the 1.2 change
     - GDS, sign-off ``--release`` PASS at both 1.2 levels, own checks, hand-off
     - +0.102 / +0.173 (sign-off)
     - 0.00
     - +0.051 / +0.065 (sign-off)
     - 0
     - 0
     - databases byte-identical to those of r1_2-metal-eco; the top's extra-rules DRC: 21 pSD.k markers in the base layers, latch-up deck unfinished (signoff/pending)
   * - `release-1.2-rebuild`_
     - 5dc0941, resumed at 2a6f777
     - both levels, on a new machine; stopped once by a source rewrite, resumed
     - GDS, sign-off ``--release`` PASS at both 1.2 levels, own checks, hand-off
     - +0.102 / +0.173 (sign-off)
     - 0.00
     - +0.051 / +0.065 (sign-off)
     - 0
     - 0
     - 1.1 and 1.2 databases byte-identical to release-1.2's
   * - `r1_3-alignment-eco`_
     - 0fced44 on
     - partition: functional ECO on release 1.2's database; top: the 1.2 database with the 1.3 partition
     - GDS, sign-off ``--release`` PASS at both 1.3 levels, own checks, strict antenna deck
     - +0.095 / +0.173 (sign-off)
     - 0.00
     - +0.053 / +0.065 (sign-off)
     - 0
     - 0
     - 1,531 cells added and 709 removed in the partition; the top database equals 1.2's

.. _ctp_quad-d8-place: ctp_quad-d8-place.rst
.. _ctp_quad-d4-place: ctp_quad-d4-place.rst
.. _ctp_top-d4-place: ctp_top-d4-place.rst
.. _ctp_top-d4-place-staging: ctp_top-d4-place-staging.rst
.. _ctp_top-d4-place-counters: ctp_top-d4-place-counters.rst
.. _ctp_quad-d4-route-trial: ctp_quad-d4-route-trial.rst
.. _ctp_quad-d4-route: ctp_quad-d4-route.rst
.. _ctp_top-d4-route: ctp_top-d4-route.rst
.. _ctp_top-d4-signoff: ctp_top-d4-signoff.rst
.. _flat-timing-first: flat-timing-first.rst
.. _ctp_quad-d4-route2: ctp_quad-d4-route2.rst
.. _ctp_quad-d4-eco-trial: ctp_quad-d4-eco-trial.rst
.. _ctp_top-d4-eco-trial: ctp_top-d4-eco-trial.rst
.. _ctp_quad-d4-route3: ctp_quad-d4-route3.rst
.. _flat-timing-final: flat-timing-final.rst
.. _ctp_top-d4-final: ctp_top-d4-final.rst
.. _ctp_top-d4-td-place: ctp_top-d4-td-place.rst
.. _parasitics-correlation: parasitics-correlation.rst
.. _flat-timing-corners: flat-timing-corners.rst
.. _ctp_top-d4-trunk: ctp_top-d4-trunk.rst
.. _flat-timing-trunk: flat-timing-trunk.rst
.. _ctp_top-d4-resets: ctp_top-d4-resets.rst
.. _flat-timing-resets: flat-timing-resets.rst
.. _ctp_top-d4-phase: ctp_top-d4-phase.rst
.. _flat-timing-phase: flat-timing-phase.rst
.. _release-1.0: release-1.0.rst
.. _r1_1-eco-trials: r1_1-eco-trials.rst
.. _release-1.1: release-1.1.rst
.. _r1_2-metal-eco: r1_2-metal-eco.rst
.. _release-1.2: release-1.2.rst
.. _release-1.2-rebuild: release-1.2-rebuild.rst
.. _r1_3-alignment-eco: r1_3-alignment-eco.rst
