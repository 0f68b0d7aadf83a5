====================================================================
place-b0 : B0 placement, transition limit and fill response staging
====================================================================

1 Runs
======

The Map Cache Specification (sections 16.3 and 16.5) quoted placement
figures of layouts that no longer exist. These runs measure them again on B0's
current netlist. All of them were made on commit 9f5158a, with the netlist
of ``make b0-synth`` (29,585 cells, 8,400 registers, sha256 d8d9173984cc).
Each run went through the placement stage of the flow only, that is global
placement, the design repair after it and detailed placement, on four
threads and with no more than two runs at a time. The placed-layout gate
passed on every run.

The baseline was placed twice, into two folders, and each of its
placement databases came out the same in both (the flow's database hashes
are equal at every step). A difference between the runs below therefore
comes from the change that was made, not from the run. A small change still
moves the whole timing-driven placement, though, as section 4 shows.

The runs are given in the table below.

=========  ============================================  =================================
Run        Change against the committed B0 setup          Settings
=========  ============================================  =================================
base       none                                          ``make b0-place NUM_CORES=4
                                                         PNR_CORES=4``
a0limit    A0's transition limit, 0.75 ns design-wide    scratch SDC as ``PNR_SDC``,
           from the shared constraints, and no limit     ``MACRO_PIN_SLEW`` empty
           of their own on the SRAM pins
nostaging  no region for the fill response staging       scratch settings as
                                                         ``FLOW_CONFIG``
gap0       the region against the entry row's halo       ``FLOORPLAN_STAGING_GAP=0``
=========  ============================================  =================================

The three variants were run by the ``place`` target with the variables of
``b0-place`` given on the command line, each into a layout folder of its
own, with the settings of the table in place of those below::

    make place FLOW_CONFIG=flow/b0/config.mk PNR_VARIANT=b0 \
        PNR_NETLIST=build/b0/synth/mapcache.v PNR_SDC=constraints/b0/flow.sdc \
        MACRO_PIN_SLEW=0.75 NUM_CORES=4 PNR_CORES=4 \
        LAYOUT=build/layout_b0_RUN CHECKS_DIR=build/checks-b0_RUN

The scratch files were kept outside the clone and given by their paths.
The scratch SDC of a0limit is B0's flow constraints without
``limits.sdc``::

    # B0's flow constraints without B0's limits.sdc, so that the design-wide
    # 0.75 ns of the shared constraints holds every pin, as in A0
    if {[info exists ::env(SDC_FILE)]} {
        set constraints [file dirname [file dirname [file normalize $::env(SDC_FILE)]]]
    } else {
        set constraints [file normalize constraints]
    }
    source [file join $constraints flow.sdc]
    set_max_transition 0.25 -clock_path [all_clocks]

With ``MACRO_PIN_SLEW`` empty the run-time SRAM views lose the kit's
0.04 ns pin limit and get none in its place, so the 0.75 ns of the SDC
holds the SRAM pins and every other pin. The scratch settings of nostaging
take A0's macro placement script, which B0's own script sources before it
makes the region. Its include is relative to the clone's top folder, where
make runs::

    # B0's flow settings with A0's macro placement script, which makes no
    # region for the fill response staging
    include flow/b0/config.mk
    export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl

The figures were taken as follows.

* Repair at placement is the repair's own summary after global placement
  (log ``3_4_place_resized.log``). The cell area is that of the placed
  standard cells without taps, from the flow's ``clock_slack.rpt`` after
  detailed placement.
* Nets across the entry row were counted on the global placement database
  (``3_3_place_gp.odb``), written out as DEF, by ``scripts/measure.py``. A
  net is counted when it has pins on both sides of the row's middle line
  at y 1,386.43 um. ``scripts/row_crossings.py`` checks its own count
  against this one, but it stops on a placed DEF, for want of routed wires
  to sort by layer::

      row_crossings: no routed wire crosses the entry row: the layout is not routed

* Cells in the north band are those whose centre lies above the top edge
  of the entry macros (y 1,594.70 um) in the same database. The cells of
  ``u_mshr`` are found by name, which in the netlist holds its 2,330
  registers and clock gates. The flow copies some of the gates after global
  placement, so a run may count a few more.
* The staging registers were counted in the netlist: 152 of
  ``lane_response`` (four responses of 38 bits), 8 of ``lane_port`` and 4
  of ``lane_valid``, 164 in all. The floorplan script finds the same 164.
* The read select of ``u_ent0`` was timed on the placed database with the
  flow's own libraries, constraints (``3_place.sdc``) and wire estimates,
  as setup at the slow corner with ideal clocks, to the macro's port 1
  chip select (``u_ent0.u_macro/csb1``) and its nine read address pins
  (``addr1``).

2 Results
=========

The figures of the four runs are given in the table below. Crossings and
cells in the north band are those at global placement, and the rest are
those at placement, after the repair.

==========================================  ===========  ===========  ===========  ===========
Figure                                      base         a0limit      nostaging    gap0
==========================================  ===========  ===========  ===========  ===========
Repair buffers inserted                     4,287        8,220        4,020        4,178
Cells resized by the repair                 836          1,755        818          743
Slew and load violations found              2,529 and    5,398 and    2,271 and    2,489 and
                                            2,784        2,840        2,487        2,724
Placed cells                                36,523       40,555       36,249       36,413
Cell area after repair (um2)                428,581      463,646      427,394      427,475
Nets across the entry row                   429          386          372          413
Staging registers in the north band         0 of 164     0 of 164     0 of 164     0 of 164
``u_mshr`` cells in the north band          5 of 2,332   0 of 2,330   0 of 2,330   8 of 2,334
``u_ent0`` chip select slack (csb1)         +0.980 ns    +2.002 ns    +0.461 ns    +1.180 ns
``u_ent0`` read address slack (addr1)       +2.422 ns    +3.554 ns    +0.918 ns    +0.959 ns
clk setup WNS                               -2.072 ns    -0.174 ns    -2.139 ns    -1.253 ns
==========================================  ===========  ===========  ===========  ===========

3 Transition limit
==================

The repair summaries of base and a0limit read::

    [INFO RSZ-0034] Found 2529 slew violations.
    [INFO RSZ-0036] Found 2784 capacitance violations.
    [INFO RSZ-0038] Inserted 4287 buffers in 2791 nets.

    [INFO RSZ-0034] Found 5398 slew violations.
    [INFO RSZ-0036] Found 2840 capacitance violations.
    [INFO RSZ-0038] Inserted 8220 buffers in 5040 nets.

Under A0's design-wide 0.75 ns the repair at placement found about twice
the slew violations and inserted 8,220 buffers. With B0's limits (the
library's 1.5 ns, and 0.75 ns on the SRAM address and mask pins in the
run-time views) it inserted 4,287, 52% as many, and left 35,065 um2 less
cell area. B0's limits thus about halve the repair at placement, as the
specification states.

Run a0limit also times better at placement. Its clk slack is -0.174 ns
against -2.072 ns, and its chip select and read address slacks at
``u_ent0`` are 1.02 and 1.13 ns better. B0 leaves such paths to the timing
repair after the clock tree, which these runs did not reach.

4 Fill response staging
=======================

The region is made in base as intended, 200 x 60 um at x 1,358.43 to
1,558.43 um and y 1,048.16 to 1,108.16 um, 60 um below the halo of the
entry row, whose macros start at y 1,178.16 um::

    [INFO FLW-0988] fill_staging: 164 registers
    [INFO GPL-0014] Region name: fill_staging.

Without the region (nostaging), the placer kept the staging registers in
the centre band, at y 834 to 1,146 um and x 1,043 to 1,455 um, centred
about 250 um west of the middle opening. No staging register and no
``u_mshr`` cell went into the north band, and 372 nets crossed the entry
row at global placement, 57 fewer than with the region. With this netlist
the region therefore does not cut the crossings at global placement. In
base 5 ``u_mshr`` cells lie in the north band, three fill registers and
two copies of their clock gates, all within 25 um of the row's top edge.

With the region against the halo (gap0, y 1,108.16 to 1,168.16 um) the
worst read address path of ``u_ent0`` came out 1.46 ns worse than in base
and its chip select 0.20 ns better. Both paths start at
``u_lookup.c_forward_d``, and end in base and gap0 as follows::

       0.001   10.408 ^ u_ent0.u_macro/addr1[7] (sky130_sram_2kbyte_1rw1r_32x512_8)
                2.422   slack (MET)

       0.001   11.871 ^ u_ent0.u_macro/addr1[8] (sky130_sram_2kbyte_1rw1r_32x512_8)
                0.959   slack (MET)

The region alone also moved the worst clk slack at placement by up to
0.89 ns between base, nostaging and gap0, so the read select figures are
those of one placement each, not of the region's position alone.

5 Not measured
==============

* No run went on to global routing, so the overflow at the middle opening,
  for which the region was made, was not checked for any of them.
* A1's netlist was not placed, and the specification's comparison with it
  was not measured again.
* The groups and routing layers of ``scripts/row_crossings.py`` need a
  routed layout and were not produced, only the counts.
* Each variant was placed once. The placer's seed was not varied, so the
  spread of the slack and crossing figures over seeds is unknown.
