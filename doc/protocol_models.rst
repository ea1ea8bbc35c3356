Protocol Models of the Bank
===========================

1 Models
--------

The ordering and replay rules of a bank are checked in two Murphi models
before the bank RTL is written. Both are explicit-state models that run under
Rumur. Each is set to the smallest size at which two requests can collide on
one page, one way or one fill engine.

The message model (``model/mpc_messages.m``) holds a bank as a transaction
machine that works on one request at a time. It exchanges messages with the
fill read port (AR, R beats), the flush stream and its completion, and the
durable notice path with its queue, bitmap and watermark. A message that
arrives in a state that does not expect it stops the check with an error (an
R beat for an engine with no read outstanding, an AR on an ID that still has
beats due, a completion for an engine with no flush, or a notice that the
table would reject although the user kept the window).

The pipeline model (``model/mpc_pipeline.m``) steps the bank one clock at a
time from E1 to E4. It contains the way flops (valid, dirty, RRPV, pin,
redirty, durable flag), the tag macro and data macro of each way, the miss
queue, the fill engines and the E1 input choice between a replay, an install
and a new request. The tag macros are read at E2 and cannot see the writes of
the two operations ahead. E3 forwards those writes. A fill installs its tag
and valid bit as an operation in an E4 slot, and flush staging reads the data
macro only in cycles that E4 leaves free. ``req_ready`` is granted by credit.
No stall or bypass is modelled beyond these.

Every rule that the design review or the architecture plan adds against a
known failure is held behind a switch constant in the model (``RULE_...``,
true by default). Section 6 gives the counterexample that each switch
produces when it is set to false.

2 Sizes
-------

The sizes of both models are listed in the following table. Segment numbers
are scaled together with the window, so that the ratios of the real numbers
are kept as far as small integers allow.

============================  ==========  ==========  ===========
Quantity                      Design      Messages    Pipeline
============================  ==========  ==========  ===========
Sets                          32          1           1
Ways                          8           1           1
Pages                         2**22 tags  2           2
Fill engines                  4           2           2
Miss-queue slots              not fixed   2           2
Fill beats, flush words       8           2           2
Entries per page              8           1           1
Segment space                 65,536      8           8
Window after W                8,160       1           1
Bank not-durable range        16,383      3           3 or 2
Notices ahead of bank W       up to 64    2           1
============================  ==========  ==========  ===========

One way with two pages is the smallest set in which every miss must evict
another page, so each fill, flush and victim choice collides with a second
request. With two ways and two pages no page is ever evicted. Page numbers
are a scalarset. Segment numbers are held relative to the bank watermark,
which folds the rotations of the segment space into one state. Entry values
in the pipeline model are held relative to the newest value of their page for
the same reason. Idle fields are undefined.

The bank range is derived as follows. A notice is accepted only within the
window after D, the highest segment below which every segment has been
notified, and an update is accepted with a segment no later than D + 8,160.
With q notices accepted but not yet reflected in ``wmark_value``, D can stand
at most 8,160 + q - 1 after the bank watermark, so an update segment stands at
most 2 x 8,160 + q - 1 after it. The range of 16,383 therefore covers q up to
64. In the message model the same bound is 2 x 1 + 2 - 1 = 3.

3 Properties
------------

Both models check the properties in the following table. A failed assertion
or invariant stops the run with a trace. The liveness property is checked
after the state space is complete. It requires that from every reachable
state some continuation, in which the partners respond and no new request is
sent, empties the miss queue and the pipeline.

=================  ==========================================================
Class              Check
=================  ==========================================================
Ownership          No two busy engines hold the same page or the same way.
                   A page is installed only where no valid copy exists.
Data               A lookup returns the value of the newest update accepted
                   before it. A clean way equals the map copy in DRAM.
Durability         A flushed entry references only durable segments. A way
                   with its durable flag set holds only durable segments.
Redirty            Covered by the data checks. A page updated during its
                   flush and then cleaned would be refilled stale.
Order              No request of a page passes E3 while an older request of
                   the same page is still in the miss queue.
Replacement        A page that only its causing request has used keeps the
                   insertion RRPV (pipeline model only).
Progress           Every request is served (liveness) and no state is stuck
                   (Rumur deadlock check).
=================  ==========================================================

4 Results
---------

The runs in the following table were made with ``make -C model`` on two
threads, with Rumur v2025.02.02. Times are the verifier's own, including the
liveness proof, on the shared build machine, so they vary with its load. Each
run is stopped and failed at 300 s. Generating and compiling the C adds about
20 s per model.

============  ==========  ===========  ======  ======
Model         States      Rules fired  Time    Result
============  ==========  ===========  ======  ======
Messages      1,009,251   3,432,850    33 s    pass
Pipeline      2,854,733   10,722,839   215 s   pass
============  ==========  ===========  ======  ======

The pipeline model uses about 70% of its limit. Its size was not raised
further, because the message model with two ways and three pages already ran
past 300 s without finishing.

Both models pass with every switch at its default. No fault was found in the
rules of the architecture plan as amended by the design review and the fixed
decisions of the interface specification. The rules of Section 5 were
missing from the plan and had to be settled before the models could pass.

5 Rules Settled by the Models
-----------------------------

The bank RTL must follow the rules below. The architecture plan leaves them
open.

1. Every request at E3 compares its page with every occupied miss-queue slot,
   not only with the fill engines. A request parks behind any older slot of
   its page, whether that slot waits for a fill, for a flush to complete, for
   a free engine or for an eligible way. Without this, a later request can
   start its own fill of the page and be served first.
2. A replayed request keeps its slot until it has passed E3. The credit for
   ``req_ready`` counts only new requests in E1 to E3 against the free
   slots, because a replay already owns its slot.
3. A parked request replays only when no older slot of its page is occupied
   and no fill or staging of its page is in progress. Replays of one page
   therefore enter E1 in accept order, one after the previous has passed E3.
4. A miss that finds no idle engine or no eligible way stays in its slot and
   retries through E1 when an engine is idle and a way can become eligible.
5. The slot whose miss started a fill carries a cause bit. Its replay keeps
   the insertion RRPV, and every other hit promotes.
6. An install writes the current bank W as the newest segment and sets the
   durable flag, since a page read from DRAM references only durable
   segments.
7. A fill engine, and the pin of its way, are released when no slot of its
   page remains, that is when the last parked request has passed E3. An
   engine ID is reused only after its last R beat.
8. A victim keeps its tag and data words until its install. A lookup that hit
   the way at E3 one cycle before victim choice reads it at E4 in the cycle
   of victim choice, so no fill write may reach the victim data macro in that
   cycle.
9. Flush staging starts in the cycle after victim choice. The durable test of
   the victim at E3 uses the newest segment forwarded from E4 and from the
   write just past E4, because an update ahead of the miss may still be
   writing it.
10. The newest-segment rule of an update uses the forwarded segment and the
    durable flag of the same cycle. A stored segment whose flag is set is
    replaced, whatever its number.
11. At most 64 notices may be accepted on ``durable_*`` and not yet be
    reflected in ``wmark_value`` (Section 2).

6 Counterexamples
-----------------

Each switch in the following table was set to false once with
``make -C model counterexample MODEL=... SWITCH=...``, and every run stopped
with the property shown. The length is the number of clock cycles in the
pipeline trace, or of rule firings in the message trace. The rule against
dirty durable victims (R5) fails only in the liveness check, which is slow on
a failing model, so it was shown with ``SIZES="SLOTS=1 ENGINES=1"``.

=========  ==========  =======================  ==========================  ======
Case       Model       Switch                   Property that fails         Length
=========  ==========  =======================  ==========================  ======
R1         pipeline    RULE_PARK_WHILE_STAGING  flushed entry not durable   20
R2         pipeline    RULE_INSTALL_FORWARD     request served ahead of an  11
                                                older one to its page
R3         pipeline    RULE_CREDIT              E3 held with the miss       6
                                                queue full
R5         pipeline    RULE_KEEP_INSERTION      causing request keeps the   13
                                                insertion value
R5         pipeline    RULE_DIRTY_VICTIM        every request is served     14
                                                (liveness)
R7         pipeline    RULE_DURABLE_REPLACE     durable flag is true        17
R7         messages    RULE_DURABLE_REPLACE     durable flag is true        16
Second 1   pipeline    RULE_BANK_RANGE          durable flag is true        14
Second 1   messages    RULE_BANK_RANGE          durable flag is true        10
Second 1   messages    RULE_NOTICE_ORDER        notice rejected although    2
                                                the user kept the window
Second 2   pipeline    RULE_PIN_INVALID         a way owned by one engine   5
=========  ==========  =======================  ==========================  ======

The traces show the failures as follows.

* R1: an update accepted in the cycle after the miss that chose its page for
  a flush hits at E3 and writes at E4 before the last word is staged.
* R2: a lookup that reaches E3 next to the install hits the new page and is
  served before the parked request that caused the fill.
* R3: two misses to one page fill both slots, a third reaches E3, and the
  replays that would free a slot cannot enter E1.
* R5: the update that caused a fill replays and sets RRPV 0. With dirty
  durable ways excluded, a set of dirty pages never yields a victim.
* R7: the stored segment of a clean fill falls more than half the sequence
  space behind W, wins the serial maximum against a new segment, and the way
  is marked durable.
* Second review, case 1: an update carries a segment one window past the bank W
  while the notice that allows it is still queued, and the bank calls it
  durable. With the range check done against a W that has not yet taken the
  earlier queued notice, a notice inside the window is rejected.
* Second review, case 2: two misses to an empty set in consecutive cycles take the
  same invalid way.

7 Testbench Cases
-----------------

Each counterexample is turned into the directed testbench case below. The
stimulus is given at the top ports. Pages P and Q fall in the same bank and
set, and the set is first filled so that the way of P is the only candidate
where a victim is needed. Every case is checked by the reference model and by
the scoreboard.

R1, update during staging.
  Fill P, then update one entry of P with a segment at or below W, so P is
  dirty and durable. Miss on Q so that P is chosen and flushed. Send an update
  of P with a segment above W in the next cycle, and in each of the next ten
  cycles in separate runs. The flush packet must carry the entries of P as
  they were before the update. P must still be dirty after the completion,
  and it must not be flushed again before that segment is durable.

R2, requests around an install.
  Look up P so that it misses. Hold the R beats of the fill, then release
  them and send a lookup of P on every cycle from four cycles before the last
  beat to eight cycles after it. The responses for P must return in accept
  order with the correct entry, and only one AR for P may be issued.

R3, miss burst longer than the queue.
  With the AR port stalled, send misses to one page on every cycle for more
  than the number of miss-queue slots. ``req_ready`` must fall before the
  queue is full. Release the AR port with slow R beats. Every lookup must be
  answered before the watchdog.

R5, insertion value.
  Fill P by a lookup and Q by an update into a set with no other free way.
  Before any other access, force a miss in the set. The victim must be P
  (RRPV 3) ahead of Q (RRPV 2). Repeat with one dirty page whose segments are
  durable at RRPV 3 and all others clean at lower RRPV. That page must be
  flushed and then replaced.

R7, stale stored segment.
  Fill P with W = 0 and make it dirty with segment 0. Advance W to 32,000 by
  notices. Update P with segment 33,000, then force a miss that needs a
  victim in the set. P must not be flushed until segment 33,000 is notified,
  and the flushed entry must carry the update.

Second review case 1, notice still in flight.
  With W = 1,000, send the notice for 1,001. In the next cycle send an update
  of P with segment 9,161, then force a miss that needs a victim. P must not
  be flushed before 9,161 is notified. A later notice for 9,161 must be
  accepted without ``notice_error``, and W must advance past it.

Second review case 2, two misses to an empty set.
  After reset, look up P and then Q of the same set in consecutive cycles.
  The two fills must use different ways. Update P after its install and look
  up P and Q again. Each must return its own entries.

8 Omissions
-----------

The models leave out the items in the following table. Each is either outside
the ordering rules or covered elsewhere.

====================================  =======================================
Not modelled                          Reason or cover
====================================  =======================================
More than one set, idle-cycle walk    With one set every E3 read refreshes
and its forced slot                   the durable flags. Bench case R7.
Page version, entry index, 8 words    One entry per page. Staging keeps the
per page                              entry in the last word read.
Response queue, ``rsp_replay_ok``     Top-level merge. Bench case R4.
Fill and staging starvation bubble    Staging reads whenever E4 leaves the
                                      macro free. Bench case R9.
R beats in the pipeline model         One event per fill. The message model
                                      has the beats.
Resets and MBIST                      Bench runs of the reset cases.
Out-of-order notices in the           Window of 1. The message model holds
pipeline model                        the notice queue and bitmap.
====================================  =======================================
