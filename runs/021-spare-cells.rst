Run 021: spare cells in the derivative's tape-out revision
==========================================================

Release 1.4 puts spare cells into ``decap_slice6`` (Axinite-DECAP specification, section Release
1.4, spare plan): 34 groups of 19 cells, placed after global placement by ``flow/spares.tcl``,
legalized with the rest, with their flops stitched into the 16 chains. RTL, function, register
map, outline, pins and bump map are release 1.3's. Three layouts were made; the third had a
whole sign-off run with ``--record``.

.. image:: img/021-spare-cells.png

The routed tape-out revision. The groups are too small to pick out at this scale: 21 stand on
a grid of 10 by 3 points over the core where no macro is, five in a row through the AXI4-Lite
slave's registers at the north-west, two at the output stage's entry logic and one beside each
stage's class lookup and descriptor decode.

Spares
------

``scripts/floorplan_check.py --spares`` on the routed DEF::

    kind    master                    cells  area_um2
    flop    SDFHx1_ASAP7_75t_R           68     24.79
    nand2   NAND2xp5_ASAP7_75t_R        102      5.95
    nor2    NOR2xp33_ASAP7_75t_R        102      5.95
    inv     INVx1_ASAP7_75t_R           102      4.46
    aoi21   AOI21xp5_ASAP7_75t_R         34      2.48
    oai21   OAI21xp5_ASAP7_75t_R         34      2.48
    aoi22   AOI22xp5_ASAP7_75t_R         34      2.97
    buf2    BUFx2_ASAP7_75t_R            34      2.48
    buf4    BUFx4_ASAP7_75t_R            34      3.47
    delay   HB2xp67_ASAP7_75t_R          34      2.48
    tiehi   TIEHIx1_ASAP7_75t_R          34      1.49
    tielo   TIELOx1_ASAP7_75t_R          34      1.49
    total                               646     60.48
    spare share: 0.547% of the standard-cell area (11065.0 um2), 0.802% of the 80571 standard cells
    zone       anchor x, y um     flop  nand2 ...  nearest group
    control       103.7, 83.0      3.5    3.5 ...  grid18
    output        159.2, 68.4     12.2   12.2 ...  stage2
    stage1        142.2, 75.8      6.0    6.0 ...  stage1
    ...
    stage6        314.0, 64.4      3.4    3.4 ...  stage6
    PASS floorplan_check: ... scan_chains ... spare_groups spare_ties spare_flops spare_reach

That run took the output zone's anchor from the check's first patterns (the output stage's
phase, advance, valid registers), 159.2, 68.4 um, which are not those of ``flow/slice6.tcl``;
the check now takes the insertion's patterns (the output stage's second valid, its entry gates
and the hash stage's valid), whose anchor is 271 um east. Every group holds every kind, so the
distance is that to the nearest group.

``scripts/spares_selftest.sh`` on the same DEF passed its good run and failed each bad copy as
due: a spare flop with its scan enable on the tie net (``FAIL spare_flops: spare_control1_flop_0
SE is on spare_control1_low, not on the scan_en tree``), a spare flop with its clock open, a
group without its BUFx4, a gate input off its tie (which ``--spares-used`` lists as in use), and
a banned master. The first version of the check held every gate input to the tie-low cell and
failed on the 204 NAND2, AOI21 and AOI22 whose inputs the insertion ties high; the check was
changed to take either tie of the group.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - 1
     - spares inserted, release 1.3's flow otherwise
     - sign-off (stopped once the next layout overwrote its files): slew 348 ps on three clock
       gates' ``SE`` of the east class table (limit 320), hold at FF -2.1 ps (func, 7 ends) and
       -5.0 ps (shift, 21 ends), all from ``s_axis_tdata`` to the input register
   * - 2
     - routed hold margin 12 ps on every end, routed slew repair at 20%
     - 1,523 hold buffers and 375 slew buffers in the routed repair, setup -0.5 ps at the route
       stage; stopped there
   * - 3
     - 8 ps more routed hold margin on the ``s_axis_*`` inputs alone (an earlier minimum
       arrival in the route stage's session), routed slew repair at 5%
     - 19 hold buffers and one slew buffer in the routed repair; sign-off below

The spare flops moved the mean clock arrival that the port budgets take as their reference, and
the layout timer read the stream inputs' hold at FF at least 10 ps better than sign-off (a 5 ps
margin there, -5.0 ps at sign-off). The layout timer picks that reference over both corners at
once and sign-off at each corner alone, which is the likely cause; it was not traced further. The slew miss came from
a repair buffer on ``scan_en`` whose 170 um of wire to the east class table was first extracted
after the route stage's repair. Both settings are the derivative's own (``port_hold_margin`` and
``routed_slew_margin`` in ``flow/slice6.tcl``), so the released layouts are unchanged: their
DEF files rebuilt byte for byte with the new route stage (``sha256sum -c``, OK on the three).

Sign-off of layout 3
--------------------

``signoff run signoff/decap_slice6.toml --record -j 4``, 85 min beside another run::

    PASS  slack        42 of 42 items passed, 1458 s
    PASS  electrical   13 of 13 items passed, 1446 s
    PASS  equiv        6 of 6 items passed, 1034 s
    PASS  drc          3 of 3 items passed, 4902 s
    OPEN  goals        5 of 6 items passed, 0 s
            fail standard_cell_power_mw: 17.416 (at most 16.09) [open: ...]
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN decap_slice6 (not signed off): 27 passed; open: goals; not applicable: frozen,
      antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 020)
     - Tape-out revision (layout 3)
   * - Setup, func SS
     - +14.9 ps
     - +29.1 ps
   * - Hold at FF, func / shift
     - +4.4 / +1.6 ps
     - +2.6 / +1.5 ps
   * - Port skew at SS, clk
     - 13.5 ps
     - 14.4 ps (limit 45.45)
   * - IR drop, VDD / VSS
     - 0.84% (worst rail)
     - 0.73% / 0.84%
   * - ``power_mw``
     - 54.66 mW
     - 55.10 mW
   * - ``power_mw - 28.0`` (goal at most 44.43)
     - 26.66 mW
     - 27.10 mW, met
   * - ``power_mw - macro_power_mw`` (goal at most 16.09)
     - 16.98 mW
     - 17.42 mW, open
   * - ``leakage_power_mw`` (goal at most 1.3468)
     - 1.328 mW
     - 1.322 mW, met
   * - Standard cells placed
     - 79,779
     - 80,571
   * - Cell area
     - 11,002.6 um2
     - 11,065.0 um2
   * - Hold buffers (``scripts/hold_buffers.py``)
     - 4,467, 1,248 on the stream inputs
     - 4,471, 1,299 on the stream inputs

The breakdown of the run's instance power (``scripts/power_breakdown.py``, which now counts the
spares as a class and a unit of their own)::

    class                        cells        mW   share
    SRAM clock pins                 10     7.889   29.1%
    clock buffers and gates        841     3.889   14.3%
    registers                    15896     8.177   30.2%
    hold buffers                  4471     0.565    2.1%
    combinational logic          57503     4.355   16.1%
    spare cells                    646     0.087    0.3%
    leakage                          0     1.322    4.9%

The 68 spare flops draw 0.087 mW at their clock pins. The clock buffers and gates draw 0.33 mW
more than in run 020 (3.56 mW); the breakdown cannot split that between the leaves that now
reach the spare flops in 34 places and the rest of the rebuilt tree. The pending row of the
standard-cell goal carries this run's figure and both parts.

Own checks
----------

``make own-checks-slice6`` on layout 3: floorplan and scan check with ``--spares`` passed (16
chains of 992 to 997 flops, 15,947 of 15,947 scan flops), SLVT 2.92% of 80,571 cells, no banned
cell, scan shift passed on all 16 chains of the routed netlist, the four-state checks passed on
the RTL and the synthesized netlist, and ``make slice6-footprint`` found the LEF equal to
release 1.2's (388.8 by 97.2 um, 1,240 pins). The bump map is unchanged.

Not checked here: the run's figures come from the working tree and not from a clean checkout,
which the release run does (run 023).
