Run 012: the flow key selection by netlist edit
===============================================

``make keys`` built the key-select database of release 1.1 from the kit-update database of run
008 (DEF unchanged since run 009), and its whole sign-off run (``signoff/decap_slice_keys.toml``,
commit c229a5f) took 55 minutes and gave ``SIGNOFF PASS`` with 29 checks passed. It wrote the configuration's rows of runs/signoff.csv
(``--record``). The picture shows the cells that the edit and its repair added, over the
kit-update placement: the copies of the key fields (red), the masking gates (blue), the record
inverters (yellow), the register with its write, read and slot logic (green), the copies' clock
buffers (magenta) and the repair's buffers (white).

.. image:: img/012-key-select-edit.png

Slack at the hash's ends
------------------------

Axinite-DECAP architecture (section Release 1.1) put a masking gate on every input of the CRC
trees. Before the method was fixed, the
64 ``HASH`` ends of the two output entries were timed on the kit-update database at SS with
the raised capacitance (``make keys-hash``, the place-and-route timer)::

    u_output.m_axis_tdata[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1116.02 1091.16   24.86 (MET)

Of the 408 key bits, 87 had less than 50 ps of slack through the trees and 236 less than 70 ps,
so a gate of 40 to 60 ps on each tree input could not be taken. The key flops' data inputs had
191 ps or more, so the selection was moved ahead of the key register: each key flop takes its
bit through an AND2, and a copy of the fields as they came feeds the record and nothing else.
The trees keep their cells. After the edit and its repair the same report reads::

    u_output.m_axis_tdata[28]$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1120.98 1120.50    0.48 (MET)

The trees were not changed, but their ends lost 24 ps. Before the repair it was 13.5 ps short.
The key flops' clock is about 5 ps later, because the copies' root buffer loads the key
register's clock gate, and the key flop on the worst path drives 1.7 fF more than before with
the same pins (``_001988_``, 5.4 fF before and 7.1 fF after), from new wires beside its own. The repair gave
20 cells of the trees or of the key flops a lower threshold voltage and resized 3. Two earlier
ways of clocking the copies cost more: on the key flops' own leaves, with those leaf buffers
upsized, the key flops' clock came 19 ps later and its slew rose from 36 to 62 ps, and ten more
leaf buffers on the clock gate delayed it by 24 ps.

The edit
--------

``scripts/keys_edit.py`` found the edit on the kit-update DEF. The fan-in of the 64 hash ends
holds 4,358 cells, 3,595 of them only there. Each key flop's output was followed through
buffers and inverters: 4,019 loads lie in the trees and stay, 408 are scan inputs and stay, and
the record's 816 loads move to the copy, 381 directly and 435 through an inverter of their own
where they had sat behind an odd number of inverters. ``flow/keys_edit.tcl`` applied it,
with every other cell locked and filler cells out of the way, and ``make keys-equiv`` proved the
edited netlist equal to the synthesis of the patched RTL before routing (register by register,
14,018 registers, 13 s, exit 0).

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - Copies of the key fields (``record_fields_q``), scan flops
     - 408
   * - AND2 ahead of the key flops
     - 408
   * - Inverters for record loads
     - 395
   * - ``KEY_FIELDS``: 11 scan flops, 2 clock gates, write, read and slot logic
     - 131
   * - Root and leaf buffers of the copies' clock
     - 11
   * - Repair: buffers on the select lines (36) and hold buffers (116)
     - 152
   * - Repair: resized or another threshold voltage
     - 23

Routing the edit and the repair left no router violation. Chains grew from 844 to 847 flops to
847 to 908, within the floorplan check's 10%.

Against the kit-update layout (``make keys-changes``)::

    kind             all  without fill
    added           1796          1505
    removed         8364             0
    resized           23            23
    moved              0             0
    changed        10183          1528  (each instance once)
    total         438013         80286  (signed-off layout)
    share %        2.325         1.903  (limit: under 2)
    PASS eco_changes: at most 1.903 % of the instances changed, against under 2 %

The sign-off goal on the frozen figures agrees: ``cells_changed`` 1,528 (1,505 added, 0 removed, 23 resized, 0 moved) against at most 1,605. Fill is counted apart, because the new
cells displaced 8,364 filler cells, and the target counts cells only.

Hold and the first tries
------------------------

The first repair aimed at 0 ps of hold. Sign-off then found 16 ends in each mode up to 2.1 ps
short at FF (``u_extractor.walk_q[39]`` to ``u_hash.record_fields_q[142]/SI`` in func,
``s_axil_wdata[10]`` to ``u_control.key_kind_mask[2]/D`` in shift), since this timer reads
about 3 ps more hold slack there than sign-off does. The repair now aims at 4 ps, which took
116 hold buffers, most of them at the copies' scan and data inputs, whose clock comes one buffer
later than that of the key flops. A try with the copies placed ahead of each key flop in its
chain put each copy's scan input on the previous key flop's output, up to 21 um away, and
needed 260 hold buffers, so the copies of a chain now stand together ahead of its first key
flop. The repair's own placement of new buffers shifted five cells of the kit-update layout by
one site, which the frozen check failed, so the repair now runs with every other cell locked
except while it resizes.

Sign-off
--------

The whole run passed at the locked limits with the raised capacitance at every corner::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed   (13981 registers' next states equal to the patched synthesis)
    PASS  slack        42 of 42 items passed
    PASS  bench        15 of 15 items passed (11 runs of the patched testbench)
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed   (30 of 30, 20 of 20)
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS decap_slice_keys: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Kit-update database, run 008 (setup / hold)
     - Key-select database
   * - func, SS
     - +10.8 / +34.4 ps
     - +2.1 / +30.1 ps
   * - func, TT
     - +148.6 / +20.0 ps
     - +136.4 / +13.0 ps
   * - func, FF
     - +213.9 / +5.0 ps
     - +208.8 / +2.0 ps
   * - shift, SS
     - +4,522.5 / +34.4 ps
     - +4,499.8 / +30.1 ps
   * - shift, TT
     - +4,658.9 / +17.5 ps
     - +4,651.0 / +13.0 ps
   * - shift, FF
     - +4,731.1 / +1.8 ps
     - +4,724.0 / +0.9 ps

The worst setup path is still ``m_axis_tready`` to ``u_control.flagged_count[30]``, 7.8 ps
slower than in run 008, mostly in its input buffer and rebuffers at the east edge, where the
edit's cells and wires went. Static drop is 1.51% on VDD (10.5 mV) and 1.29% on VSS (9.04 mV),
as before. Power on the workload is 71.1 mW (70.7 mW in run 008). Coverage is 99.55% of lines and
99.66% of branches. The clock figures pass: port skew 17.6 ps on ``clk`` and 39.3 ps on
``axil_clk`` (the register's flops set the latter), clock-pin slew 44.1 ps at TT. DRC found
nothing in its windows, LVS traced every pin, and the router left no violation. The project's
own checks pass on the layout (``make own-checks-keys``): floorplan with chains of 847 to 908
flops, SLVT 1.82% of 72,198 cells, no banned cell, scan shift of all 16 chains, the four-state
check of the patched RTL and synthesis, and the changed-instance report.

Not checked
-----------

Setup at SS is +2.1 ps and hold at FF in shift +0.9 ps, so the margins are small. The
testbench keeps 20 cycles or more between two separate resets, so a reset released within a few
cycles of the other being asserted, where the synchronized resets decide whether both were
asserted, is not simulated. With ``--seed 3`` the mutant draw catches 23 of 30 (release 1.0's
RTL and testbench catch 24 of 30 with that seed), all survivors in release 1.0 logic. The
limits of LVS, DRC windows, typical-only SRAM views and one set of RC rules are those of runs
007 and 008.
