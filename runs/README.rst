Runs
====

Every run below went from synthesis through global route at the slow corner
(1.08 V, 125 C), before any clock tree, so hold is read on ideal clocks and
the routing DRC count has no value yet. Slack is at global route. Area is the
cell area after placement, SRAMs and groups not included.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 10 10 16 8 16

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (tracks)
     - DRC
     - Area (um2)
   * - ``group-01``
     - global route
     - +0.18
     - 0
     - -0.28
     - 0
     - not run
     - 994,039
   * - ``top-01``
     - global route
     - -1.32
     - -214
     - -0.41
     - 1,069
     - not run
     - 2,091,938
   * - ``top-02``
     - global route
     - -1.80
     - -382
     - not recorded
     - 848
     - not run
     - not recorded
   * - ``top-03``
     - global route
     - -1.63
     - -159
     - -0.45
     - 126
     - not run
     - 2,093,451

   * - ``group-02``
     - global route
     - +0.25
     - 0
     - -0.54
     - 0
     - not run
     - 477,033
   * - ``top-04``
     - global route
     - -0.80
     - -29.3
     - -0.48
     - 7
     - not run
     - 1,307,368
   * - ``top-05``
     - global route
     - -0.70
     - -14.0
     - -0.47
     - 11
     - not run
     - 1,308,832

Runs up to ``top-03`` used a copy of the RTL with four lanes a group, later
ones the RTL with two.

Records of the runs that decided something:

- "Outlines from the first synthesis counts": how both outlines follow from
  the synthesis counts, before and after the lane count was lowered.
- "group-01: first qsic_lane_group through global route", with the
  floorplan check seen to fail on a damaged copy.
- "top-01 to top-03: SRAM stack congestion at the top", and the scan order
  by strips.
- "group-02, top-04 and top-05: two lanes a group", and the isolation
  enable's pin.
