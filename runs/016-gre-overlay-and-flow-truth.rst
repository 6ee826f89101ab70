Run 016: the GRE overlay fault, the flow truth, and the derivative's views
==========================================================================

The review of release 1.2's first part found that the standard program took the IP packet that
GRE carries as the inner flow (design review, row P1), and that nothing independent of the
program judged which tuple is the flow (row P2). This run records the check that was written
for P2, its failure on the program of commit 999ef06, the program change that fixes P1, the
function checks of the four configurations on the new cases, the derivative's hand-off views
(row P4), and the state of the proof for the surviving control mutant (row P3). No layout
changed. The commits are 9920095 (program, flow truth and cases) and 29ecd06 (views).

The fault
---------

GRE with protocol type 0x0800, 0x86DD or 0x8847 led to context 3, where the program held the
inner IPv4, IPv6 and label descriptors. Those use the inner protocol list, which holds only the
IPv6 extension headers, so IPv4, GRE, IPv4, UDP 2152, GTP-U, IPv4 ended at the second IPv4
header and reported the GTP-U tunnel's addresses and ports as the flow with reason 0. VXLAN,
GRE and ESP inside a GRE-carried IP header were missed the same way, and a GRE-carried UDP flow
ended one layer early. The model walks the same program, so the bench passed.

The fix is in the program only. Context 3 now holds the outer descriptors at classes 1, 2 and
3 (addresses 0x31, 0x32 and 0x33), so what GRE carries is walked as a captured packet is, and
a stack too deep for the chain is flagged with reason 8. The two descriptors of context 7 are
no longer reached and were removed, which leaves 20 programmed addresses. The malformed set,
which changed descriptors in context 7, now routes its GRE-carried labels there, and the
generator checks that some window reads each changed descriptor. The RTL, the released
layouts and their DEF files are unchanged.

Flow truth
----------

``model/stack_flow.py`` parses each window by the protocols' rules and gives the flow that the
interface defines for its stack (Axinite-DECAP standard program, section Flow truth). It does
not read the program. ``model/gen_cases.py`` compares every record of the ``directed``,
``workload`` and ``depth`` sets with it, and ``model/stack_shapes.py`` does the same for every
stack shape of the generator's grammar up to eight layers: 38,599 shapes and 48,249 windows
(every fourth shape also cut short) for each chain length.

With a copy of ``model/`` holding the ``program.py`` of commit 999ef06, ``python3
model/stack_shapes.py --stages 5 6`` exited with status 1::

    5 stages: known stacks (directed 93, workload 3000, depth 84 windows), 25 differ from the truth
      directed window 50 (gre-ipv4-payload-gtpu): REASON 0x0 (truth 0x8), DEPTH 0x3 (truth 0x5),
        ID1 0x0 (truth 0xc0f000), ID1_KIND 0x0 (truth 0x2)
    5 stages: 38599 shapes, 48249 windows, ..., 6411 differ from the truth
    6 stages: known stacks (directed 93, workload 3000, depth 96 windows), 25 differ from the truth
      directed window 50 (gre-ipv4-payload-gtpu): DEPTH 0x3 (truth 0x6), SRC_ADDR 0xa3c0001
        (truth 0xa2d0107), DST_ADDR 0xa3c0002 (truth 0x8efa4a2f), SRC_PORT 0x868 (truth 0xc418),
        DST_PORT 0x868 (truth 0x1bb), ID1 0x0 (truth 0xc0f000), ID1_KIND 0x0 (truth 0x2)
    6 stages: 38599 shapes, 48249 windows, ..., 7810 differ from the truth
    FAIL: model records differ from the flow that the specification gives
    exit status 1

Every differing shape holds GRE. The largest groups were GRE inside a GRE-carried IP header
(about 2,800 windows at five stages) and GTP-U inside one (874), then MPLS, IPv6 extension
headers, ESP and the IKE marker, and VXLAN inside GRE. In the known sets, the eight GRE flag
windows with an inner UDP flow had depth 3 where the truth gives 4, and the 12 new windows
(below) all differed. At six stages the GTP-U window above gave the tunnel's addresses
10.60.0.1 and 10.60.0.2 and ports 2152 with reason 0, where the flow is 10.45.1.7 to
142.250.74.47, ports 50200 to 443.

With the fixed program, ``make flow-truth`` (30 s) passes::

    5 stages: 38599 shapes, 48249 windows, truth reasons 0:2232, 3:11623, 4:83, 5:3, 7:1043,
      8:33200, 9:65, 0 differ from the truth
    6 stages: 38599 shapes, 48249 windows, truth reasons 0:4141, 3:19801, 4:121, 5:7, 7:1283,
      8:22652, 9:244, 0 differ from the truth
    flow truth passed

``make flow-truth-rtl`` (69 s, plus 39 s to build the derivative's source copy) runs one
window of every shape through the testbench, on ``decap_slice`` at five stages and on
``decap_slice6`` at six, in five parts of 7,719 or 7,720 windows each. Every part passed. The
target passes only on the bench's pass line, because the bench ends with exit status 0 after a
failed record too. A record changed by hand in the expected file made it fail at window 4,321.
The cut windows are checked on the model only.

Most enumerated windows are flagged, since most shapes of up to eight layers are deeper than
the chain or longer than the 128-byte window. Reason 0 is the truth for 2,232 windows at five
stages and 4,141 at six. Where the interface left a choice, the truth takes these readings,
which the program notes now state: the IP packet that GTP-U carries is the subscriber's own and
no tunnel inside it is followed, and a VLAN tag in a frame that VXLAN or GRE carries is flagged
with reason 7, because the class table's 16 entries are all in use and none matches 0x8100 or
0x88A8 (1,043 shape windows at five stages, 1,283 at six). ``HASH``, ``LENGTH`` and the offsets
are compared with the model only, and the ``bursts``, ``random``, ``malformed``, ``classes``
and ``keys`` sets, which load other programs or tables, have no truth check.

New cases and their effect
--------------------------

The ``directed`` set gains 12 windows: GTP-U, VXLAN, GRE and ESP inside GRE-carried IPv4, IPv6
and MPLS, the same at five and six stages. A generator fault was found on the way: GRE
followed by an Ethernet frame in the random stacks carried protocol type 0x88B5, so those
windows were flagged with reason 7; they now carry 0x6558, which changes windows of the
``bursts``, ``random2`` and ``depth`` sets. ``random1`` changed too, because its program is
derived from the standard one.

The workload's 3,000 records are the same as before at five stages: its GRE windows carry TCP,
so their depth stays 3, and its 103 VXLAN windows with inner UDP were already flagged with
reason 8 (run 015). Its program writes differ at three addresses. On the signed-off layout,
``--only bench,power`` gave 12,335 bench cycles and 70.457 mW, against 70.456 mW recorded.

The function checks of the three patched and frozen sources on the new cases (``--only
lock,design,bench,coverage,mutants``, four jobs each, side by side, in the working copy):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench
     - Lines, branches
     - Mutants (default draw)
   * - ``decap_slice``
     - 15 of 15 items passed, 3.0 cycles a record, latency 24
     - 99.53%, 99.63%
     - 30 of 30, 20 of 20
   * - ``decap_slice_keys``
     - 16 of 16 items passed, 3.0, latency 24
     - 99.55%, 99.66%
     - 30 of 30, 20 of 20
   * - ``decap_slice6``
     - 16 of 16 items passed, 3.0, latency 27
     - 99.55%, 99.66%
     - 30 of 30, 20 of 20

The ``--seed 3`` draws of run 015 were not repeated on the new cases.

Hand-off views of the derivative
--------------------------------

``make slice6-views`` runs the released databases' ``views`` rules in the derivative's
sub-make. From an empty ``build/slice6`` it built the derivative and wrote its nine views in 8
minutes 29 seconds. The routed and placed DEF files had the checksums of run 015 (e498a2c3…
and 589631bc…). The views:

.. list-table::
   :header-rows: 1

   * - File in ``build/slice6/views``
     - Bytes
   * - ``decap_slice6.gds``
     - 150,650,888
   * - ``decap_slice6.lef``
     - 2,552,156
   * - ``decap_slice6_slow.lib``, ``decap_slice6_fast.lib``
     - 3,370,150 and 3,383,368
   * - ``decap_slice6.v``
     - 24,785,886
   * - ``decap_slice6_slow.spef``, ``decap_slice6_fast.spef``
     - 142,752,397 and 142,752,440
   * - ``decap_slice6_func.sdc``, ``decap_slice6_shift.sdc``
     - 568,555 and 569,017

They were read with short scripts that were not kept in the project. The LEF's size is 388.8 by
97.2 um, and its 1,238 signal pins have the DEF's layers and shapes. Both Liberty files name
``decap_slice6`` with an area of 19,221.93 um2, the placed cells and macros. The fast view's
clock-to-output tables are 0.50 to 0.63 times the slow view's on all 567 outputs that have arcs
(``m_axis_tvalid`` 340.3 against 576.4 ps), so the fast view does not carry the slow delays.
The views were written with the raised extraction rules that ``flow/slice6.tcl`` names, the
same as the derivative's sign-off corners. No sign-off check was run on the views.

The integration notes (section Six-stage derivative) give its outline, pin offsets, slice
pitch (97.20 um, 777.60 um for eight slices), bump map and power. Only the test pins and two
stream pins keep release 1.0's offsets from the south edge, so a chip laid out for release 1.0
cannot take the derivative.

The surviving control mutant
----------------------------

No test was found that shows the inverted reset value of ``u_ingress.hold_b_valid`` at a port.
With it, ``hold_b_valid`` is 1 while reset is asserted and in the first cycle after release,
when the slot phase is 0 and bank B counts as free, and ``input_valid`` is 0, so the input,
``s_axis_tready`` and the counters behave as in the RTL. The only effect is writes of the
unloaded holding register into bank B at ``hold_b_address``. The SRAM model keeps its read
output during a write, and bank B is read only in phase 1, for a closed two-beat window whose
second beat was written after the reset.

A first miter of the RTL and the mutant that held both copies' bank contents did not pass the
first step of its base case in 6.5 minutes, and was stopped undecided. The proof that stands
(``formal/mutant_proof.sh``, ``make mutant-proof``) is compositional, with the open formal
tools (SymbiYosys with Yices). Both copies of ``ingress_fifo`` run with their window banks cut
away and the read data shared, on one clock, with each clock gate replaced by an enable on its
registers. On that miter k-induction proves that every output is equal in both copies, that
bank A's ports are equal, and that bank B's ports are equal except in cycles where only the
mutant writes bank B, which occur only in reset or the first cycle after it, with no write by
the RTL in them. On the RTL alone it proves the read rule: no bank B entry is read that was not
written since the last reset. Every entry that the RTL reads was therefore written by both
copies with the same data after the last of the mutant's extra writes, and by induction over
the cycles every output of ``ingress_fifo``, and so of the design, is equal. A witness task
shows that the exception really occurs, one cycle after reset. The script's notes give the
argument in full. The mutant is recorded as equivalent; the design and the draw are unchanged.

``make mutant-proof`` took 3 minutes 27 seconds at two threads and 132 MB::

    claims: PASS in 170 s
    reads: PASS in 21 s
    gate: PASS in 1 s
    witness: PASS in 14 s
    EQUAL: every output of ingress_fifo with hold_b_reset equals the reference at every cycle
      (unbounded, k-induction, with the read rule and clock-enable check)

On a mutant that a port shows (``hold_b_valid_next`` without the ``bank_b_free`` term), ``make
mutant-proof-selftest`` (2 minutes 19 seconds) ended as it must::

    claims: UNKNOWN in 84 s
    ports: FAIL in 54 s
    port difference: ingress_miter: ingress_miter.sv:168.5-168.48
    at step 8
    NOT EQUAL: counterexample in build/mutant_proof/hold_b_drain/proof_ports/engine_0/trace.vcd

In that trace the RTL's ``s_axis_tready`` is 1 at step 8 and the mutant's 0, because its hold B
never empties. A clock gate model without its latch fails the gate check at step 1.

Limits of the proof: the replacement of clock gates by enables is proved on one gate cell
(an enable from a ``clk`` register and one from a port that may change at any time), and for
the whole module only by the script's counts, since the same check of the whole
``ingress_fifo`` did not finish in 15 minutes. The gate's latch-and-AND model is written by
hand from the kit's cell description. Both copies start from the same state, bank contents
included, with ``scan_en`` at 0.

CI
--

From a clean clone of commit 9920095 with an empty home folder, ``bash .ci/run`` passed in 17
minutes 6 seconds, its last minutes beside the start of the release build (run 017).

Not checked
-----------

* The truth's readings are those of the interface. A reading that the interface and the truth
  share would not be found by this check.
* The views were not read by a top-level flow, and the derivative's timing views were not
  compared with flat timing of the block.
