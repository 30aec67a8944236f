Aldabra-USX runs
================

Every run that decided something has a record in this folder, failed runs
too. Figures are at the slow corner (1.08 V, 125 C) with 5% derates and 0.22 ns
of setup uncertainty, from the flow's own timing reports unless a record says
otherwise. Only the layout picture and short report excerpts of a run are
kept. Every result rebuilds from the commit that a row names.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Instances
   * - r01a, LANES 3, area script
     - 8d4f00d
     - synthesis
     -
     -
     -
     -
     -
     - 1,028,641
     - 77,584 cells
   * - r01b, LANES 2, Booth, area script
     - 286428f
     - synthesis
     -
     -
     -
     -
     -
     - 830,948
     - 61,169 cells
   * - r02, LANES 2
     - 1becb5a
     - detailed placement
     - -0.337
     - -3.389
     - not repaired
     - not routed
     - not routed
     - 1,348,040 (52%)
     - 67,938

   * - r03, power unit fix
     - e57d886
     - detailed placement
     - +0.008
     - 0.000
     - not repaired
     - not routed
     - not routed
     - 1,377,453 (51%)
     - 68,689
   * - r04, first route to GDS
     - a752b30
     - GDS, sign-off
     - -0.683
     - -9.132
     - met
     - 0
     - not run
     - 1,493,393 (55.8%)
     - 73,958
   * - r05, routed timing as sign-off
     - 24c7422
     - GDS, sign-off
     - -0.416
     - -1.185
     - -0.006 (shift)
     - 0
     - 0
     - 1,494,593 (55.8%)
     - 74,091
   * - r06, scan outputs gated, shift hold
     - a84e3d7
     - GDS, sign-off
     - -0.500
     - -3.786
     - -0.017 (shift)
     - 0
     - 0
     - 1,497,394 (55.9%)
     - 74,239
   * - r07, capture regions
     - ba67257, regions not kept
     - detailed placement, stopped
     - -1.621
     -
     - not repaired
     - not routed
     - not routed
     -
     -
   * - r08, 220 um strip, clock trim, route ECO
     - 5deadc8
     - GDS, sign-off
     - +0.004
     - 0.000
     - +0.040
     - 0
     - 0
     - 1,499,738 (56.0%)
     - 75,203
   * - ECO A on r08, metal-only
     - 51bd168
     - GDS, sign-off
     - +0.004
     - 0.000
     - +0.040
     - incremental
     - 0
     - 1,499,738 (56.0%)
     - 75,203
   * - ECO B on r08, layout 5
     - 37757df
     - GDS, sign-off
     - +0.005
     - 0.000
     - +0.032
     - incremental
     - 0
     - 1,502,195 (56.1%)
     - 75,440
   * - Revision B, ECO B on ECO A, first run
     - eaaf762
     - GDS, sign-off timing
     - -0.013
     - -0.013
     - +0.033
     - incremental
     - 0
     -
     -
   * - Revision B, shared-stage mend
     - ec83dbe
     - GDS, sign-off
     - +0.026
     - 0.000
     - +0.033
     - incremental
     - 0
     - 1,501,818 (56.1%)
     - 75,379
   * - r09, AXI handshake mend, reset delay trim
     - 824f334
     - GDS, sign-off run of revision A alone
     - +0.029
     - 0.000
     - +0.051
     - allowed in incremental routes
     - 0
     - 1,502,373 (56%)
     - 75,219
   * - r10, SRAM output and clock pin rules in the route ECO
     - 61bd3e1 (sign-off inputs 145435f)
     - GDS, sign-off
     - +0.043
     - 0.000
     - +0.051
     - allowed in incremental routes
     - 0
     - 1,502,423 (56.1%)
     - 75,216
   * - ECO A on r10
     - 61bd3e1 (sign-off inputs 145435f)
     - GDS, sign-off
     - +0.043
     - 0.000
     - +0.051
     - incremental
     - 0
     - 1,502,423 (56.1%)
     - 75,216
   * - Revision B on r10's ECO A
     - 61bd3e1 (sign-off inputs 145435f)
     - GDS, sign-off
     - +0.020
     - 0.000
     - +0.045
     - incremental
     - 0
     - 1,504,485 (56.2%)
     - 75,401
   * - Release 1.3, revision A
     - 5c8277b
     - GDS, release sign-off from a clean clone
     - +0.043
     - 0.000
     - +0.051
     - allowed in incremental routes
     - 0
     - 1,502,423 (56.1%)
     - 75,216
   * - Release 1.3, ECO A
     - 5c8277b
     - GDS, release sign-off from a clean clone
     - +0.043
     - 0.000
     - +0.051
     - incremental
     - 0
     - 1,502,423 (56.1%)
     - 75,216
   * - Release 1.3, revision B
     - 5c8277b
     - GDS, release sign-off from a clean clone
     - +0.020
     - 0.000
     - +0.045
     - incremental
     - 0
     - 1,504,485 (56.2%)
     - 75,401
   * - r11, a diode of its own beside every SRAM input and input port
     - fb3e1a1 (check-diodes 0305b5c)
     - GDS, sign-off run of revision A
     - +0.005
     - 0.000
     - +0.051
     - allowed in incremental routes
     - 0
     - 1,514,560 (56.6%)
     - 77,444
   * - ECO A on r11
     - fb3e1a1 (check-diodes 0305b5c)
     - GDS, sign-off
     - +0.005
     - 0.000
     - +0.052
     - incremental
     - 0
     - 1,514,560 (56.6%)
     - 77,444
   * - Revision B on r11
     - fb3e1a1 (check-diodes 0305b5c)
     - GDS, sign-off
     - +0.007
     - 0.000
     - +0.043
     - incremental
     - 0
     - 1,516,852 (56.7%)
     - 77,656

The ECO and revision B rows were routed incrementally on run r08's database, or on r10's
or r11's where the row says so (release 1.3's layouts equal r10's), and their global route overflow was not read. From r04 on, WNS, TNS and hold are sign-off's, on the final layout with
extracted parasitics, and the area counts the SRAMs. Utilization is that of
the routed core without filler cells.

Records
-------

- *r01, first synthesis and the choice of LANES*
- *r02, first placement*
- *r03, placement after the power unit and squelch factor changes*
- *r04, first route to GDS*
- *r05, routed timing as sign-off times it*
- *r06, scan outputs held low and hold repaired in shift*
- *r06, route ECO stage on the routed database*
- *r06, clock trim on the routed database*
- *r07, capture units held at their pair's height*
- *r08, wider east strip, clock trim and route ECO*
- *ECO A, trial of the layout script on run r06*
- *ECO A on revision A's routed database*
- *ECO B, fast return on revision A*
- *Release 1.0, sign-off from a clean checkout*
- *Revision B, ECO B on ECO A*
- *Antenna probe with no diode counted*
- *Release 1.1, sign-off from a clean checkout*
- *Bench from random starts and the surviving mutants*
- *Liberty views fitted to flat timing, and antenna data in the abstract*
- *Release 1.2, sign-off from a clean checkout*
- *r09, revision A again after the AXI handshake mend*
- *r10, the SRAM output load and the clock pin slew*
- *Release 1.3, sign-off from a clean checkout*
- *r11, a diode of its own beside every SRAM input and input port*
