Run 023: the release run of release 1.4, and the metal database's timing judged again
=====================================================================================

Release run
-----------

``make signoff SIGNOFF_RUNS=5 SIGNOFF_JOBS=3`` from a clean clone of commit e9d5d3c standing
beside a copy of the locked files, started on 2026-12-22 at 07:20 UTC, with the release bars on
all five configurations. The machine that ran it was replaced before the run ended, and its
build folder went with it. What follows is what was read from the run while it went on; what
was not read is said.

.. list-table:: Release run, as read
   :header-rows: 1

   * - Item
     - Result
   * - DEF files against ``signoff/released_defs.sha256``
     - all five OK with ``sha256sum -c``: the three released files (28d43643…, 9eaa2db4…,
       baf68c79…), the tape-out revision's 67ef7d68… and the metal database's 8aeece7e…
   * - ``decap_slice``
     - SIGNOFF PASS in 113.3 min, ``record`` passed
   * - ``decap_slice_eco``
     - SIGNOFF PASS in 115 min, ``record`` passed
   * - ``decap_slice_keys``
     - SIGNOFF PASS, ``record`` passed
   * - ``decap_slice6`` (tape-out revision)
     - verdict not read: the run had not ended when the machine was replaced. Its figures stand
       from the recorded run 021 (SIGNOFF OPEN on the pending standard-cell power goal alone)
   * - ``decap_slice6_metal``
     - ``electrical`` and ``slack`` failed (below); the verdict line was not read
   * - own checks of the five layouts
     - started at about 09:40; not read. The clone's commit lacks ff3b61c (the four-state
       check leaves ``scan_out`` out on stitched chains) and 6912e3a (the metal figures
       selftest's wording), without which the metal database's own checks fail, as they did in
       the working tree before those commits (run 022)

The release run at e9d5d3c is therefore not a passing release run: ``make signoff`` cannot exit
0 with the metal database failing, and the derivative's pending power goal fails under the
release bars as in run 020. No second release run was made.

The metal database's timing, judged again
-----------------------------------------

On the replacement machine, the tape-out revision and the metal database were rebuilt from
commit d721189 to the same DEF checksums (67ef7d68…, 8aeece7e…). ``signoff run
signoff/decap_slice6_metal.toml --only slack,electrical -j 4`` (5.5 min) gave the release
run's failures again::

    fail setup/func/SS: -0.20221 ns (at least 0), u_hash.extract_q[440]$_DFF_P_/QN to
         u_output.m_axis_tvalid$_DFF_P_/D; 9 of 33440 endpoints miss, by 0.951 ns in all
    fail slew/func/SS: 5 pins over; worst spare_stage5_inv_0/A 0.6695 ns (at most 0.32),
         u_output.second_record[32]$_DFF_P_/D 0.6689 ns (at most 0.32)
    fail slew/func/TT: 3 pins over; worst spare_stage5_inv_0/A 0.4172 ns (at most 0.32)
    pass slew/func/FF: 0 pins over; worst spare_stage5_inv_0/A 0.2862 ns (at most 0.32)

Setup at TT +156.2 ps and FF +203.4 ps; hold +2.6 ps (func) and +1.5 ps (shift) at FF, met.

The layout timer on the extracted wires (``make slice6-metal-timing``, commit b6592ed, 20 s)
reads -214.6 ps and the same slew misses, and shows the cause:

- ``FLAG`` (the D net of ``u_output.second_record[32]``) is driven by an INVxp33 at (340.7,
  57.8) um. Edit 2 took the inverter of ``FLAG`` from the stage-5 group at (286.1, 63.2), so
  the INVxp33 drove 14.7 fF at 667 ps of slew, and the path from ``u_hash.extract_q[440]`` to
  ``m_axis_tvalid`` lost 311 ps in that cell alone (-212.4 ps), as did the output stage's two
  clock gate enables (-199.7, -189.6) and ``second_valid`` (-81.3).
- The AXI4-Lite write path from ``s_axil_awvalid`` to the drop flop (``spare_control3_flop_0``,
  -214.6 ps at the layout timer) passes nine spare gates taken from groups grid16 (28 um), grid17
  (61 um) and control1 to control4 (72 to 117 um): three wires of 33 to 64 um on NOR2xp33,
  NAND2xp5 and AOI21xp5 cost 100 to 214 ps each, against 810 ps between the 900 ps input budget
  and the register.
- The read data register of bit 16 (-182.6 ps) takes its two spare gates ahead of its D, one of
  them 22 um away in grid19.
- Six class-table clock gate enables of the east copy miss by 3.0 to 16.7 ps: the input buffer
  of ``s_axil_wstrb[0]`` carries the wire to the new load as well as its own 19.4 fF.

Edit 3, judged by the layout timer only
---------------------------------------

A third mapping was tried in the working tree and not committed:

- ``FLAG`` inverted is taken from the input of ``FLAG``'s driver through the spare BUFx4 of
  grid14 (15 um from it).
- The write logic takes its spares from the register block's groups first, with those groups
  usable whole.
- The read logic is gathered between the two read data registers.

.. list-table:: Edit 2 against edit 3, layout timer at SS (ps)
   :header-rows: 1

   * - Endpoint
     - Edit 2
     - Edit 3
   * - ``u_output.m_axis_tvalid`` (clk)
     - -212.4
     - met (not among the misses)
   * - drop flop ``spare_control3_flop_0`` (axil)
     - -214.6
     - -404.7
   * - ``u_control.s_axil_rdata[16]`` (axil)
     - -182.6
     - -309.7
   * - ``u_control.s_axil_rdata[0]`` (axil)
     - met
     - -277.7
   * - east class-table gate enables (axil)
     - -16.7 to -3.0
     - -16.4 to -1.8
   * - pins over the slew limit
     - 4 (667 ps on FLAG's driver)
     - 2 (549 ps on a read-decode NAND2 input)

Edit 3 cured the ``clk`` side and made the AXI4-Lite side worse: the nearest-free choice still
spread the write logic over control1 to control4 and grid17, and the first port gate
(NOR2xp33 of ``s_axil_awaddr[8]``) alone took 201 ps driving 6.9 fF across. It was not signed
off, and the committed edit stays edit 2 (DEF 8aeece7e…).

What is open
------------

The metal database's ``slack`` and ``electrical`` checks have now missed in three edits (edit 1
at -246.3 ps, run 022; edit 2 at -202.2 ps and 0.670 ns; edit 3 at the layout timer). They stand
in ``signoff/pending`` with these figures and causes. What was not tried: a path from the ports
to the drop register with fewer levels (the write decode built at the register block from the
ports' taps with the held address decoded apart), the existing registers' write decode found
in the layout and reused, taps on the port nets through a spare buffer beside their input
buffers, and a spare plan with stronger gates or more of them at the register block, which
would be a new tape-out revision.

The mutant count in the new logic (review row M5) came from the release run's
``decap_slice6_metal`` mutants check, which was not read before the machine was replaced, so M5
has no figure.
