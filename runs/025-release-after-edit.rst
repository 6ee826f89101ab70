Run 025: the release run after the core reset's edit, and the metal database's proof and record
==============================================================================================

Purpose
-------

Run 024 made the core reset's edit on the five databases and renewed the record of the three
released ones, but its release run came before that record and failed on it. This run repeats
the release run on commit f19842f, which differs from the run 024 commits only in the
interface and the integration notes, tries the metal database's undecided equivalence proof
again, and makes the metal database's first recording run. No RTL, test, script or layout
changed, and every DEF file is the one of run 024.

The layout picture of the derivative with the edit is that of run 024
(``img/024-core-reset-edit.png``): the release run rebuilt every DEF file to the bytes of its
checksum, so the layouts are the same.

Release run
-----------

``make signoff SIGNOFF_RUNS=5 SIGNOFF_JOBS=3`` ran from a clean clone of commit f19842f standing
beside a copy of the locked files, with a 40 GiB swap file on the machine. It took 2 hours 6
minutes 46 seconds and ended with exit status 2: about 22 minutes to rebuild the ten databases
and write the views, then 67.6 to 104.9 minutes for the five whole runs side by side, with 47.2
GiB of memory in use at the peak (``build/signoff/memory.txt``) and 21 GiB of swap at one
reading.

.. list-table:: Release run of f19842f
   :header-rows: 1

   * - Item
     - Result
   * - DEF files against ``signoff/released_defs.sha256``
     - all ten OK
   * - ``decap_slice``
     - SIGNOFF PASS, 30 passed (75.0 min)
   * - ``decap_slice_eco``
     - SIGNOFF PASS, 30 passed (67.6 min)
   * - ``decap_slice_keys``
     - SIGNOFF PASS, 30 passed (72.6 min)
   * - ``decap_slice6``
     - SIGNOFF FAIL on ``goals`` alone, the pending standard-cell power goal (17.417 mW, at most
       16.09), which the release bars do not allow to stay open; 29 passed (86.6 min)
   * - ``decap_slice6_metal``
     - SIGNOFF FAIL on ``slack`` and ``electrical`` (pending, -202.2 ps and 5 pins over the
       slew limit), ``equiv`` (pending, below) and ``record`` (pending, no row); 26 passed
       (104.9 min)
   * - own checks
     - all passed on the five edited layouts: the kit-update timing of the signed-off layout,
       floorplan and spare checks, 16 chains shifted on each, the four-state check of the
       control outputs, the spares selftest (8 of 8), and the metal changes against the
       tape-out revision (143 nets, 76 cells rewired, masks M1 to M7 and V1 to V6; its selftest
       2 of 2)

Excerpt of the release run's log::

    SIGNOFF PASS decap_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS decap_slice_keys: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS decap_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL decap_slice6 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL decap_slice6_metal (not signed off): 26 passed; failed: equiv, slack, electrical, record; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Slack in the release run, sign-off figures (ps)
   :header-rows: 1

   * - Database
     - Setup, func SS
     - Hold, worst (shift FF)
     - Hold, func FF
   * - ``decap_slice``
     - +15.4
     - +0.9
     - +3.9
   * - ``decap_slice_eco``
     - +10.8
     - +1.8
     - +5.0
   * - ``decap_slice_keys``
     - +2.1
     - +0.9
     - +2.0
   * - ``decap_slice6``
     - +29.1
     - +0.8
     - +1.9
   * - ``decap_slice6_metal``
     - -202.2 (pending)
     - +1.5
     - +2.6

These are the figures of run 024, to the tenth of a picosecond.

The metal database's equivalence, tried again
---------------------------------------------

The sign-off command's notes on closing ask that every 'tool:' row be tried again. The one such
row is the metal database's ``equiv`` check. ``signoff run signoff/decap_slice6_metal.toml
--only equiv`` on the DEF and netlist of run 024 (aa50678a…) gave the same result in 143 s::

    OPEN  equiv        5 of 6 items passed, 143 s
            pass ports: the same port bits as the synthesised netlist
            pass outputs: 555 of 555 outputs proved equal to the synthesised netlist
            error registers: 14 of 15959 registers' next states are undecided: u_output.m_axis_tdata[10], ...
            pass clocks: 15887 of 15887 registers' clocks and edges proved equal to the synthesised netlist
            pass resets: 15887 of 15887 registers' resets and sets proved equal to the synthesised netlist
            pass macros: 1504 of 1504 macro inputs proved equal to the synthesised netlist

The 14 registers are the same eight ``u_output.m_axis_tdata`` and six ``u_output.second_record``
bits of the hash as in run 024, and the release run's proof left the same 14. The row stays in
``signoff/pending`` with the new figure.

The metal database's recording run
----------------------------------

The metal database had never had a whole run that could be recorded. In the working tree at
commit f19842f, on the DEF of run 024, two whole runs were made one after the other at eight
jobs:

.. list-table:: Whole runs of ``signoff/decap_slice6_metal.toml``
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``--record``
     - SIGNOFF FAIL on ``record`` alone: it wrote the 16 figures to ``runs/signoff.csv`` and
       failed because nothing failed under the pending row ``decap_slice6_metal:record``, which
       it asked to be removed (``fail pending/*: nothing fails under the pending row
       decap_slice6_metal:record: remove the row``); ``slack``, ``electrical`` and ``equiv``
       open on their pending rows
     - 40.5 min
   * - whole run, the ``record`` row removed
     - SIGNOFF OPEN, 27 passed; open ``equiv``, ``slack`` and ``electrical``; ``record`` 18 of 18
       items passed
     - 39.7 min

Excerpt of the second run::

    OPEN  electrical   9 of 13 items passed, 542 s
            fail slew/func/SS: 5 pins over; worst spare_stage5_inv_0/A 0.6695 ns (at most 0.32), ...
    OPEN  slack        41 of 42 items passed, 546 s
            fail setup/func/SS: -0.20221 ns (at least 0), u_hash.extract_q[440]$_DFF_P_/QN to u_output.m_axis_tvalid$_DFF_P_/D; 9 of 33440 endpoints miss, by 0.9508 ns in all
    OPEN  equiv        5 of 6 items passed, 1380 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN decap_slice6_metal (not signed off): 27 passed; open: equiv, slack, electrical; not applicable: antenna, rebuilt, levels, faults

The recorded figures of the metal database: setup -202.2 ps, hold +1.5 ps, power 55.107 mW,
66,447 cells in the reference synthesis, 68,024 timed endpoints, 15 endpoints under the reset
pins' exceptions and 938,763 um of wire.

What is open
------------

- The metal database is not signed off. Its ``slack`` and ``electrical`` checks stay open
  from run 023 with the same figures, and its ``equiv`` check is undecided as above, all three
  in ``signoff/pending``.
- The derivative's standard-cell power goal stays open (``signoff/pending``), so its release
  run fails the release bars.
- The open points of run 024 on the design stand as they were: the assertion of
  ``s_axil_aresetn`` still reaches the gate enables between edges, in test mode the readies
  follow ``rst_n`` one edge late, no bench run makes a ``rst_n`` pulse shorter than a cycle, and
  the derivative's tie-low wire of the edit is 35.1 um long.
