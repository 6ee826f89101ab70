Run 024: the core reset's assertion synchronized on s_axil_aclk, by edit on the five databases
==============================================================================================

Cause
-----

``rst_n`` reached the AXI4-Lite readies through ``u_core_axil_reset``, whose second flop was set
by the pin and whose ``ready`` followed that flop's output through logic alone. The three
readies therefore fell when the pin fell, at no ``s_axil_aclk`` edge. A master takes its
decision at an edge from what the slave drove up to 900 ps earlier (the port budget), so with
``rst_n`` falling in the last 900 ps before an edge the master saw a write and a read accepted
that the slave never took, and waited for ever. The same gated valids reach the register
writes and their clock-gate enables, so the pin's assertion could also change a gate enable
between edges.

Fix
---

``readies/rtl.patch`` gives ``reset_sync`` a parameter ``SYNC_ASSERT``, set on
``u_core_axil_reset`` only. Its second flop is no longer set by the pin and takes the first
flop's output at an edge, and ``ready`` is the registered reset alone. The readies and the
valids' gating now fall at the second ``s_axil_aclk`` edge after ``rst_n`` falls (the third when
the fall comes within the second flop's setup window) and still rise at the third edge after
``rst_n`` rises. The core's own synchronizer and the stream ports are unchanged.

In the netlist of every database this is two pin moves and no cell:

.. list-table:: The edit on each routed database (``scripts/readies_edit.py``)
   :header-rows: 1

   * - Database
     - ``u_second/SETN`` to the tie-high net of ``u_first/SETN``
     - Other load of the inverted synchronized reset, to the nearest tie-low net
   * - ``decap_slice``, ``decap_slice_eco``, ``decap_slice_keys``
     - ``net11315`` to ``_058063_``
     - ``_058471_/A`` (INVxp33, whose output feeds the readies' NAND4) to ``net10772``, 6.1 um
   * - ``decap_slice6``, ``decap_slice6_metal``
     - ``net12814`` to ``net12246``
     - ``_067582_/A`` (the readies' NOR4) to ``net12244``, 35.1 um

.. image:: img/024-core-reset-edit.png

The derivative with the edit. The four changed nets lie at the AXI4-Lite register block at the
west end of the north edge (``u_second`` at (5.8, 85.6) um, the NOR4 at (42.9, 85.3) um) and
run to the tie-low cell at (53.4, 51.8) um, and are too short to show at this scale. In the
five-stage databases the changed cells lie within 8 um of each other, near (14, 84) um.

Each edit was proved equal to the synthesis of that database's patched sources before routing
(the equivalence proof, register by register, with ``scan_en`` and ``test_mode`` at 0), and the four changed
nets were routed with every other net held: 0 router violations, 0 opens and 0 rule
violations around the changed nets in all five. The edit and its route take 2 to 3 minutes a
database. The signed-off database's edit, run twice, gave the same DEF (54008f87…).

Bench
-----

The new test (``+test=reset_core +sweep``) has its own master, which decides every handshake at
an edge from the slave's outputs as they stood 900 ps before it. ``rst_n`` alone falls at 24
offsets across one period, with a write to ``CLASS3`` and a read of ``CLASS5`` presented before
the fall, at the edge after it or two edges later: 72 trials. Every access that the master sees
accepted must get exactly one response, none may stay held after the release, and the write
must read back.

.. list-table:: ``+test=reset_core +sweep`` in the simulator, timescale 1ns/1ps
   :header-rows: 1

   * - Chain
     - Unmended RTL
     - Mended RTL
   * - five stages
     - BENCH FAIL, trial 12 (``rst_n`` falls 948 ps after an edge and 872 ps before the next):
       the write to 0x04C seen accepted, 0 responses in the 16 cycles after the release
     - BENCH PASS, 9,733 cycles
   * - key-select
     - BENCH FAIL, trial 12
     - BENCH PASS
   * - six stages
     - BENCH FAIL, trial 12
     - BENCH PASS
   * - metal revision
     - BENCH FAIL, trial 12
     - BENCH PASS

The sweep first ran as a bench run of its own, with the same results in all four chains. It was
joined to the ``reset_core`` run because the sign-off bench takes at most 12 runs (the first
function runs of the key-select, six-stage and metal configurations failed ``design`` on 13). The ``reset_core`` checks that the readies
fall at once with ``rst_n`` now allow them until the third edge, and the key-select model of
the synchronized core reset (``readies/keys_tb.patch``) takes the second flop's edge, which
matched ``u_core_axil_reset.reset_q`` at every edge of the 39 runs of those three chains.

The function runs of the four patched configurations (``make function``, ``function-keys``,
``function-slice6``, ``function-slice6-metal``) passed ``lock``, ``design`` and ``bench``, and
on ``decap_slice`` ``coverage`` and ``mutants`` too.

Sign-off
--------

The layout checks of each edited database were run first with ``--only`` (structure,
crossings, frozen, equiv, rtl, slack, electrical, routing, and on ``decap_slice`` placement,
clocks, constrained and exceptions as well). Slack against the same layouts before the edit:

.. list-table:: Slack before and after the edit, sign-off figures (ps)
   :header-rows: 1

   * - Database
     - Setup, func SS
     - Hold at FF, func / shift, before
     - Hold at FF, func / shift, after
   * - ``decap_slice``
     - +15.4
     - +3.9 / +0.9 (run 007)
     - +3.9 / +0.9
   * - ``decap_slice_eco``
     - +10.8
     - +5.0 / +1.8 (run 008)
     - +5.0 / +1.8
   * - ``decap_slice_keys``
     - +2.1
     - +2.0 / +0.9 (run 012)
     - +2.0 / +0.9
   * - ``decap_slice6``
     - +29.1
     - +2.6 / +1.5 (this run, the unedited DEF)
     - +1.9 / +0.8
   * - ``decap_slice6_metal``
     - -202.2 (pending)
     - +2.6 / +1.5 (run 023)
     - +2.6 / +1.5

The derivative's hold at FF fell 0.7 ps on the stream inputs (``s_axis_tdata[274]`` into
``u_ingress.input_data[274]``), with the same cells, wires and clock arrival at the register.
What moved is the clock arrival that the port's input delay is counted from: 189.9 ps before
the edit and 189.1 ps after. The sign-off timer counts a port budget from the mean clock
arrival at the port registers, and ``u_second`` no longer takes ``rst_n``. The layout timer,
which has no such reference, reads the shift mode's worst hold 10.3 ps before and 10.2 ps after.

The metal database's ``equiv`` check is undecided on 14 of 15,959 registers (hash bits of
``m_axis_tdata`` and ``second_record``), against the synthesis of its patched sources with the
edit, in 135 s and again with ``patience = 4``. Without the edit, against its own synthesis,
the metal database proves in 50 s. The two syntheses differ by about 1,000 cells. The project's
proof of the edited netlist against the same reference passed, and the ``rtl`` check passes
against the patched RTL, so the check stands in ``signoff/pending`` as a 'tool:' row.

Release run
-----------

``make signoff SIGNOFF_RUNS=5 SIGNOFF_JOBS=3`` ran from a clean clone of commit cc764b4 standing
beside a copy of the locked files, with a 40 GiB swap file on the machine. It took 2 hours 5
minutes 54 seconds and ended with exit status 2: about 18 minutes to rebuild the ten databases,
then 58.7 to 107.3 minutes for the five whole runs side by side, with 47.2 GiB of memory in use
at the peak and 19 GiB of swap at one reading.

.. list-table:: Release run of cc764b4
   :header-rows: 1

   * - Item
     - Result
   * - DEF files against ``signoff/released_defs.sha256``
     - all ten OK: the five of the earlier releases and the five edited ones (54008f87…,
       8c03eb76…, bdd37d5d…, 9e644311…, aa50678a…)
   * - ``decap_slice``
     - SIGNOFF FAIL on ``record`` alone (29 checks passed, 60.0 min)
   * - ``decap_slice_eco``
     - SIGNOFF FAIL on ``record`` alone (29 passed, 59.0 min)
   * - ``decap_slice_keys``
     - SIGNOFF FAIL on ``record`` alone (29 passed, 58.7 min)
   * - ``decap_slice6``
     - SIGNOFF FAIL on ``goals`` (the pending standard-cell power goal, 17.42 mW) and ``record``
       (28 passed, 75.7 min)
   * - ``decap_slice6_metal``
     - SIGNOFF FAIL on ``slack`` and ``electrical`` (pending, -202.2 ps), ``equiv`` (pending, the
       undecided proof above) and ``record`` (26 passed, 107.3 min)
   * - own checks
     - the kit-update timing of the signed-off layout, and every check of the signed-off,
       kit-update and key-select layouts passed (changed instances 0.001% and 1.903%, 16 chains
       shifted, the four-state check of the control outputs). They stopped at the derivative, whose
       edit and own flow ran side by side under ``make -j`` and wrote one stage stamp at once

The ``record`` item that failed in the four is the same::

    fail excepted_endpoints: 15, recorded as 18 (within 0.02)

The exceptions on the reset pins (the maximum delay and the false hold path to the
registers' asynchronous pins) each lost one endpoint, ``u_core_axil_reset.u_second/SETN``,
which the edit takes off ``rst_n``. ``runs/signoff.csv`` had no row of the metal database,
which has never had a whole run that could be recorded.

After the run, the stamp race was removed (``.NOTPARALLEL`` on the edits and on those two sets of
own checks, commit 17d652f), and the derivative's and the metal database's own checks passed in
the working tree on the same DEF files: footprint equal to release 1.2's LEF, floorplan and spare
checks, SLVT 2.92%, 4,471 hold buffers (1,299 on the stream inputs), the spares selftest (8 of 8),
16 chains shifted, the four-state check, and the metal changes against the tape-out revision
(143 nets, 76 cells rewired, masks M1 to M7 and V1 to V6, its selftest 2 of 2).

Recording runs
--------------

``signoff run --record`` cannot take the release bars, so the three configurations with nothing
pending, and the derivative, were run whole with ``--record`` in the working tree at commit
17d652f on the same DEF files, four side by side at three jobs each:

.. list-table:: Recording runs
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time
   * - ``decap_slice``
     - SIGNOFF PASS, 29 checks passed, ``record`` written
     - 54.7 min
   * - ``decap_slice_eco``
     - SIGNOFF PASS, 29 passed, ``record`` written
     - 56.1 min
   * - ``decap_slice_keys``
     - SIGNOFF PASS, 29 passed, ``record`` written
     - 54.4 min
   * - ``decap_slice6``
     - SIGNOFF OPEN on ``goals`` alone (the pending standard-cell power goal, 17.417 mW), 28
       passed, ``record`` written
     - 71.3 min

Besides ``excepted_endpoints`` (18 to 15), the recorded figures that moved are the reference
synthesis's cells (57,290 to 58,103 for the five-stage configurations, 59,551 to 59,352 for
the key-select one and 65,976 to 66,609 for the derivative, each a new synthesis of the patched
sources), the timed endpoints (two fewer), the power, by under 0.001 mW, and the derivative's
hold (0.001496 to 0.000762 ns, as above). No recording run of the metal database was made: it takes about
100 minutes, and its row stays absent from ``runs/signoff.csv``, as a pending row says.

What is open
------------

- The metal database's ``slack`` and ``electrical`` checks stay open from run 023 with the same
  figures (-202.2 ps), its ``equiv`` check is open as above, and its ``record`` check has no row
  to compare with. It is not signed off.
- The release run of cc764b4 gave no SIGNOFF PASS, since ``record`` failed on the moved
  endpoint count. The three passing verdicts come from the recording runs, which carry no
  release bars, and no second release run was made.
- The derivative's standard-cell power goal stays open (``signoff/pending``).
- The assertion of ``s_axil_aresetn`` still gates the AXI4-Lite valids at once, so it reaches
  the write strobes and the gate enables of the class table, ``DESC_LO`` and ``DESC_HI``
  between edges. The master is in reset with it. This was not changed.
- In test mode the edited readies follow ``rst_n`` one edge late, and a pulse of ``rst_n`` that
  spans no edge does not reach them. No bench run makes a ``rst_n`` pulse shorter than a cycle.
- The tie-low wire of the derivative's edit is 35.1 um long, since the nearest tie-low cell
  outside the spares lies at the ingress FIFO.
