============================
Turtledove-MPC Design Review
============================

1 Scope
=======

The architecture plan was reviewed against the requirements before design
work began. The review worked concrete cases through the plan step by step,
recomputed its budgets and reported only faults that a failing case shows.
Its findings are R1 to R11. A second review of the revised plan added the
cases S1 to S5. Every finding was fixed in the plan or in the specification
before the RTL, and each names the testbench case or run that covers it.
The gating of the SRAM clocks changed the clock structure after RTL freeze
and was reviewed in the same way, with the requirements and the changed
specification only. Its findings are C1 and C2.

2 Findings
==========

The findings are listed in the following table, the first review first and
each review in order of severity. Section numbers refer to the specification
unless the interface specification is named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A miss flushes dirty page P. An update to P accepted one cycle later
       writes word 5 before the staging read of word 5 gets the macro, so the
       flush sends an entry that points into a segment that is not durable.
     - high
     - Requests to the page park until all eight words are staged, and only
       later updates set redirty (Section 6.5).
     - Run ``review``, ``ordering``. Bench case: forced flush, then an update to the same page in each of
       the next ten cycles. The flush carries the old copy and the page stays
       dirty. Murphi pipeline model.
   * - R2
     - A fill installs page P while an update to P is in E1. The update hits
       and writes before the older parked update replays, so the older value
       wins. A request that read the tags on the install edge misses and
       starts a second fill of P.
     - high
     - The installation is a pipeline operation covered by the tag
       forwarding, and the engine matches P until its last parked request
       has passed E3 (Sections 4.3 and 5.2).
     - Run ``review``, ``ordering``. Bench case: lookups and updates to P in every cycle around its
       installation, checked against the reference model. Murphi pipeline
       model.
   * - R3
     - With a miss queue of depth Q and fills slower than Q cycles, miss
       Q + 1 to one page holds E3 without a slot, and the parked requests
       can never replay.
     - high
     - Credit acceptance: ``req_ready`` only while the free slots outnumber
       the requests in E1 to E3, so a miss always parks (Section 4.2).
     - Run ``review``. Bench case: a burst of misses to one page longer than the miss queue,
       with slow fills. Every response returns before the watchdog.
   * - R4
     - Three banks return hits every cycle while the fourth replays a parked
       lookup. Both reach the merge in one cycle, and ``lookup_resp`` has no
       ready, so one response is lost.
     - high
     - A response queue at the merge, bypassed when empty. A lookup is
       accepted, and a replay started, only with a free place
       (Section 4.5).
     - Run ``review``. Bench case: full-rate hits in three banks with misses replaying in the
       fourth. The scoreboard checks that every ID returns once.
   * - R5
     - The replay of the request that caused a fill promoted the page at
       once, so no page kept its insertion value. A dirty way with durable
       segments was never a victim, although the requirements skip it only
       until its segments are durable.
     - high
     - The causing request keeps RRPV 3 or 2. A dirty, durable, unpinned
       way is a candidate, and when chosen it is flushed and the miss
       chooses again (Sections 3.1 and 3.2).
     - Run ``review``, ``ordering``. Reference model against the sequence example of "ARW: Efficient
       Replacement Policies for Phase Change Memory and NAND Flash",
       Section 3.3. Bench case: a victim choice with one dirty durable way
       at RRPV 3.
   * - R6
     - A core reset during a fill lets the first miss after it reuse the
       ARID, so the old beats are installed as the new page. A completion
       from before the reset cleans a new flush. W restarts at 0 while the
       back end is far ahead.
     - high
     - ``rst_n`` also resets the fill, flush and durable partners, as
       ARESETn does for AXI. Updates wait for a WATERMARK load after a core
       reset (Section 7.2).
     - Run ``reset_core``. Bench run: core reset alone in mid-traffic with the east partners
       reset with it, and a lookup in the first cycle after the release.
   * - R7
     - A dirty page keeps segment 0 while W reaches 32,000, then takes an
       update with segment 33,000. In 16-bit serial order 33,000 ranks before
       0, so segment 0 is kept and the page is flushed while it points into a
       segment that is not durable.
     - high
     - A durable flag per way, set by every E3 read and by an idle-cycle
       walk. A durable stored segment is replaced, and the serial maximum is
       taken only when both are not durable (Sections 6.3 and 6.4).
     - Run ``review``. Bench case with these numbers, and one in which W wraps past 65,535.
       Murphi message model with segment numbers.
   * - R8
     - The single-port table needs two cycles per notice, and the notice
       port had no ready, so a burst loses a notice and W stops. A window of
       8,192 segments lets a notice alias the word that holds W.
     - medium
     - ``durable_ready`` with a notice queue, a cleared flop per word and a
       window of 8,160 (Section 6.2). The notice rate is stated in the
       interface specification, Section 6.3.
     - Run ``review``. Bench case: notices at full rate, out of order, at both ends of the
       window and one beyond it, which sets STATUS.notice_error.
   * - R9
     - Hits to one way every cycle keep a fill of that way from its macro.
       Its buffer fills and a shared ``fill_rready`` stalls every bank. A
       ready that depends on RID does not fit in a cycle (560 + 560 + 33 ps
       exceeds 1,111 ps).
     - medium
     - Every engine buffers its whole burst, so ``fill_rready`` stays high,
       and a fill write or flush read that has waited eight cycles takes the
       macro (Section 4.4).
     - Run ``review``. Bench case: a hit stream to one way with a fill and a flush on that
       way. Both finish within the watchdog.
   * - R10
     - The plan scaled every SRAM figure by enable duty, which gave about
       23 mW of SRAM power in the workload against 40 mW, and 15.5 against
       49 mW in MBIST. It reversed which case sets the IR drop.
     - medium
     - Duty applies only to the 256x64. IR is analysed at both powers and
       the higher is held to 1.8% at the top and 0.6% in a bank
       (Section 10.3).
     - Sign-off IR check on each level at the higher power, and the
       project's IR script at the other.
   * - R11
     - Eight register stages E0 to E7 made a hit take eight cycles, the
       limit itself rather than seven.
     - medium
     - The merge select moves into E6, which is the ``lookup_resp``
       register, so seven stages remain (Section 4.1).
     - Run ``workload``, ``review``. Bench figure ``hit_latency_cycles``, held to at most 8.
   * - S1
     - W is 1,000. A notice for 1,001 is accepted, so the user may send an
       update with segment 9,161. It reaches E3 before the banks see the new
       W, tests durable at distance 8,161 and is not recorded, and its page
       can be flushed too early. A notice for 9,161 taken before the advance
       of 1,001 is rejected.
     - high
     - The banks treat 16,383 segments after W as not durable, and each
       notice is range-checked only after the advance for earlier ones
       (Sections 6.2 and 6.3).
     - Run ``review``. Bench case with these numbers. The page is not flushed until 9,161
       is notified, the notice is not rejected, and W ends at 9,161. Murphi
       message model.
   * - S2
     - A miss to page A pins invalid way 0. A miss to page B of the same set
       takes way 0 again, because the pin was tested only for valid ways, and
       B's fill overwrites A with its updates. A pin that ends at the
       installation lets a waiting miss evict A before its requests replay.
     - high
     - Every pinned way is ineligible, valid or not, and a fill's pin lasts
       until its last parked request has passed E3 (Sections 3.2 and 3.3).
     - Run ``review``, ``ordering``. Bench case: two misses to different pages of one empty set in
       consecutive cycles, with updates to the first page after its fill.
       Murphi pipeline model.
   * - S3
     - After a core reset ``durable_ready`` rose at once. A notice taken
       before the WATERMARK load was range-checked against W = 0 and
       dropped, and W stopped for good once loaded.
     - high
     - ``durable_ready`` stays low, like ``update_ready``, until WATERMARK
       has been written (Section 6.2).
     - Run ``reset_core``. Bench case: core reset, a notice presented at once, and WATERMARK
       loaded later. The notice is accepted only after the load and W
       advances.
   * - S4
     - With hits at full rate in three banks, every freed response-queue
       place is given to the next new lookup, and a replay in the fourth
       bank waits as long as the stream lasts.
     - medium
     - One place is kept for replays, and ``rsp_replay_ok`` goes to the
       banks in rotation (Section 4.5).
     - Run ``review``. Bench case: an unbroken hit stream in three banks and a lookup miss
       in the fourth, whose response must arrive while the stream runs.
   * - S5
     - ``cfg_rst_n`` asserts just before a core edge while W is being
       loaded. The asynchronous clear lands in the setup window of the core
       flops, which can take a W with some bits cleared. ``rst_n`` does the
       same to registers that read core state.
     - medium
     - Flops that drive the other synchronous domain take a reset that is
       registered on the core clock on both edges, so the path is timed
       (Section 7.2).
     - Sign-off timing of the registered reset paths in every mode. Run
       ``reset_cfg``: configuration reset alone during a WATERMARK write, after which
       W is either the old or the written value.
   * - C1
     - With the SRAM clocks gated, the bank's clock tree step left the data
       macros ``u_data0`` and ``u_data1`` 64 ps and 61 ps behind the register
       mean at SS (pins at 289.9 to 376.6 ps, mean 302.4 ps), outside the
       window of 55.5 ps. Each gate already hung on the highest of the five
       nets that the step tries, and the gate and the buffer at the pin add
       about 60 ps to a free pin's path.
     - medium
     - A gate may climb two nets higher in the register tree than a free
       pin's buffer (Section 7.1).
     - Tree step of run bank_23: pins at 287.6 to 346.5 ps against a mean
       of 302.4 ps. The project's clock tree check on the routed bank.
   * - C2
     - Once the gates are in, the statements that sign-off counts every SRAM
       clock edge, that a tag read clock gate never closes and that the
       gating is not in the design are false.
     - low
     - Sections 7.1 and 10.3 give the reason for each gate and the power
       and drop of the gated bank.
     - Sign-off power and IR of run bank_22.
