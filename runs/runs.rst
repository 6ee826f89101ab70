Runs
====

Every run that decided something, failed ones included. runs/signoff.csv holds the main
figures of the last whole sign-off run, as ``signoff run --record`` wrote them. Slack is at the slow corner (SS,
0.63 V, 100 C) with the 5% derates, the 10% SRAM derate and the setup uncertainty of the func
mode. Up to run 003 the clocks are ideal and parasitics are estimated from placement, hold is
not analysed, and nothing is routed. From run 004 on, the figures are the sign-off run's, with
extracted parasitics and hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - STAGES
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Die (um)
     - Cells placed
   * - `001 <001-first-placement.rst>`_
     - 6fb303b
     - 6
     - detailed placement
     - -647.0
     - -4,179.0
     - not analysed
     - not routed
     - not run
     - 378.00 x 97.20
     - 72,512
   * - `002 <002-reset-bypass.rst>`_
     - 6b680c3
     - 6
     - detailed placement
     - -50.5
     - -1,060.0
     - not analysed
     - not routed
     - not run
     - 378.00 x 97.20
     - 72,603
   * - `003 <003-five-stages.rst>`_
     - 321ac19
     - 5
     - detailed placement
     - -33.9
     - -413.8
     - not analysed
     - not routed
     - not run
     - 380.16 x 95.04
     - 64,712
   * - `004 <004-first-full-pass.rst>`_
     - e992610
     - 5
     - GDS, whole sign-off run
     - +32.6
     - 0
     - +3.2
     - 0
     - 0
     - 380.16 x 95.04
     - 70,131
   * - `005 <005-signoff-pass.rst>`_
     - 81f3c46
     - 5
     - whole sign-off run, SIGNOFF PASS
     - +32.6
     - 0
     - +3.2
     - 0
     - 0
     - 380.16 x 95.04
     - 70,131
   * - `006 <006-make-signoff.rst>`_
     - e9e4eb3
     - 5
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +32.6
     - 0
     - +3.2
     - 0
     - 0
     - 380.16 x 95.04
     - 70,131
   * - `007 <007-grid-at-the-bumps.rst>`_
     - 0b8c3f0
     - 5
     - whole sign-off run, SIGNOFF PASS
     - +15.4
     - 0
     - +0.9
     - 0
     - 0
     - 380.16 x 95.04
     - 70,693
   * - `008 <008-kit-update-eco.rst>`_
     - c07f40b
     - 5
     - kit-update ECO, whole sign-off run, SIGNOFF PASS
     - +10.8
     - 0
     - +1.8
     - 0
     - 0
     - 380.16 x 95.04
     - 70,693
   * - `009 <009-make-signoff.rst>`_
     - db0f22a
     - 5
     - ``make signoff`` from a clean checkout, both databases, SIGNOFF PASS
     - +15.4 / +10.8
     - 0
     - +0.9 / +1.8
     - 0
     - 0
     - 380.16 x 95.04
     - 70,693
   * - `010 <010-release.rst>`_
     - db0f22a
     - 5
     - ``signoff run --release`` on both databases, SIGNOFF PASS
     - +15.4 / +10.8
     - 0
     - +0.9 / +1.8
     - 0
     - 0
     - 380.16 x 95.04
     - 70,693
   * - `011 <011-planted-banned-cells.rst>`_
     - e64c370
     - 5
     - kit-update ECO on planted banned cells, three found and replaced, the full adder refused
     - +1.2 (layout timer)
     - 0
     - +5.6 (layout timer)
     - 0
     - 0
     - 380.16 x 95.04
     - 70,693
   * - `012 <012-key-select.rst>`_
     - c229a5f
     - 5
     - key-select database by netlist edit, whole sign-off run, SIGNOFF PASS
     - +2.1
     - 0
     - +0.9
     - 0
     - 0
     - 380.16 x 95.04
     - 72,198
   * - `013 <013-make-signoff.rst>`_
     - 028506d
     - 5
     - ``make signoff`` from a clean checkout, three databases, SIGNOFF PASS
     - +15.4 / +10.8 / +2.1
     - 0
     - +0.9 / +1.8 / +0.9
     - 0
     - 0
     - 380.16 x 95.04
     - 70,693 / 72,198
   * - `014 <014-release.rst>`_
     - 028506d
     - 5
     - ``signoff run --release`` on the three databases, SIGNOFF PASS
     - +15.4 / +10.8 / +2.1
     - 0
     - +0.9 / +1.8 / +0.9
     - 0
     - 0
     - 380.16 x 95.04
     - 70,693 / 72,198
   * - `015 <015-six-stage-derivative.rst>`_
     - 999ef06
     - 5 / 6
     - ``make signoff`` from a clean checkout, the three released databases and the six-stage
       derivative's first whole sign-off run, SIGNOFF PASS on all four
     - +15.4 / +10.8 / +2.1 / +23.9
     - 0
     - +0.9 / +1.8 / +0.9 / +10.5
     - 0
     - 0
     - 380.16 x 95.04 / 388.80 x 97.20
     - 70,693 / 72,198 / 81,944
   * - `016 <016-gre-overlay-and-flow-truth.rst>`_
     - 9920095
     - 5 / 6
     - program change for GRE, flow truth failing on the old program and passing on the new,
       the derivative's views, the proof of the equivalent control mutant; no layout changed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 388.80 x 97.20
     - 81,944
   * - `017 <017-release-1.2.rst>`_
     - d73d5a7
     - 5 / 6
     - ``make signoff`` from a clean checkout beside the locked files, ``--release`` on the four
       configurations, SIGNOFF PASS on all four
     - +15.4 / +10.8 / +2.1 / +23.9
     - 0
     - +0.9 / +1.8 / +0.9 / +10.5
     - 0
     - 0
     - 380.16 x 95.04 / 388.80 x 97.20
     - 70,693 / 72,198 / 81,944
   * - `018 <018-power-breakdown.rst>`_
     - d73d5a7
     - 6
     - release 1.2's derivative judged again before release 1.3 (SIGNOFF PASS, figures of run
       015), and its power broken down by class and unit
     - +23.9
     - 0
     - +10.5
     - 0
     - 0
     - 388.80 x 97.20
     - 81,944
   * - `019 <019-power-recovery.rst>`_
     - d36e177
     - 6
     - release 1.3's power recovery, eight layouts; layout 7 judged with ``--record``: 54.73 mW
       (77.37), standard cells 17.05 mW against the goal of 16.09, port skew over by 9 ps
     - +18.1
     - 0
     - +4.0
     - 0
     - 0
     - 388.80 x 97.20
     - 80,029
   * - `020 <020-release-1.3.rst>`_
     - 8f33052
     - 5 / 6
     - ``make signoff`` from a clean checkout beside the locked files, ``--release`` on the four
       configurations: SIGNOFF PASS on the three released, FAIL on the derivative's open
       standard-cell power goal alone (16.98 mW against 16.09), 54.66 mW against 77.37
     - +15.4 / +10.8 / +2.1 / +14.9
     - 0
     - +0.9 / +1.8 / +0.9 / +1.6
     - 0
     - 0
     - 380.16 x 95.04 / 388.80 x 97.20
     - 70,693 / 72,198 / 79,779
   * - `021 <021-spare-cells.rst>`_
     - e9d5d3c
     - 6
     - release 1.4's tape-out revision with 646 spare cells, three layouts; layout 3 judged with
       ``--record``: SIGNOFF OPEN on the pending standard-cell goal alone (17.42 mW)
     - +29.1
     - 0
     - +1.5
     - 0
     - 0
     - 388.80 x 97.20
     - 80,571
   * - `022 <022-metal-edit.rst>`_
     - e9d5d3c
     - 6
     - metal-only edit of RECORD_CONTROL on 71 spares, two edits; edit 1 missed setup by 246 ps
       at sign-off, edit 2 registers the bit beside the output stage
     - -246.3 (edit 1)
     - -1,133 (edit 1)
     - not judged (edit 1)
     - 0
     - 0
     - 388.80 x 97.20
     - 80,571
   * - `023 <023-release-1.4.rst>`_
     - e9d5d3c, d721189
     - 6
     - release run of release 1.4 (three configurations passed; the machine was replaced before
       the rest was read) and the metal database judged again: edit 2 misses setup and slew,
       and a third edit at the layout timer misses on the AXI4-Lite write path
     - -202.2 (edit 2)
     - -951 (edit 2)
     - +2.6 / +1.5
     - 0
     - 0
     - 388.80 x 97.20
     - 80,571
   * - `024 <024-core-reset-edit.rst>`_
     - cc764b4
     - 5 and 6
     - the core reset's assertion synchronized on ``s_axil_aclk`` by a connection edit on the
       five routed databases (two pins each, no cell), and their release run
     - +2.1 (key-select) to +29.1 (derivative); -202.2 on the metal database, pending
     - 0; -951 on the metal database
     - +0.8 (derivative, shift) and up
     - 0
     - 0 in all five
     - 380.16 x 95.04 and 388.80 x 97.20
     - unchanged (no cell added or moved)
   * - `025 <025-release-after-edit.rst>`_
     - f19842f
     - 5 and 6
     - the release run after the core reset's edit (three released databases signed off), the
       metal database's proof tried again and its first recording run
     - +2.1 (key-select) to +29.1 (derivative); -202.2 on the metal database, pending
     - 0; -951 on the metal database
     - +0.8 (derivative, shift) and up
     - 0
     - 0 in all five
     - 380.16 x 95.04 and 388.80 x 97.20
     - unchanged (the DEF files of run 024)
