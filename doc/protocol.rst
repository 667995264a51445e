Gomti-TCU ring and merge protocol
=================================

Every channel keeps its records in a ring of 256 words, and two channels share each ring
macro. Before the trigger a ring frees its oldest records to keep room for a longest
record. At the trigger every ring
becomes a FIFO, the merge loads two head keys of each ring into flops, and each time it
pops a head the ring controller copies that record into the capture FIFO. This document
gives the protocol between the ring controllers in ``ring_manager`` and the merge in
``merge_tree`` exactly enough to write their RTL from it. Two Murphi models in
``model/murphi/`` check it, and their results, with the points that had to be decided,
are at the end.

Records, ring formats and the order of the merge are in the Gomti-TCU interface
(Records, Capture, Order). All times are in ``clk`` cycles.

Ring pointers
-------------

Each ring controller keeps four word addresses into its ring. They always follow each
other in the order of the table, modulo 256, and a ring is empty when all four are equal.

.. list-table::
   :header-rows: 1

   * - Pointer
     - Points to
     - Moves
   * - tail
     - The oldest word that the ring still owns
     - Overwrite mode: past the oldest record, by the length read from its word 0, while
       the commit pointer is more than 238 words ahead of the tail. FIFO mode: past a record once its last word has been read for the copy.
   * - head-load pointer
     - Word 0 of the first committed record that is not yet in a head
     - By the record length, when that record's word 0 has been read for a head load
   * - commit pointer
     - The first word after the last committed record, where the open frame starts
     - To the write pointer at each commit
   * - write pointer
     - The next word of the open frame
     - One word at each payload write. Back to the commit pointer when a frame is
       rejected or dropped.

The words from the tail to the head-load pointer belong to records that are in a head
slot or being copied. The words from the head-load pointer to the commit pointer are
committed records that the merge has not seen. The words from the commit pointer to the
write pointer belong to the open frame. Before the trigger the head-load pointer is held
equal to the tail.

Writing a record
----------------

Payload words 2 to 17 are written as the bytes arrive, through a write buffer of two
words per channel. Once the end of frame and the filter verdict are both in, an accepted
frame is committed: word 1 (with the drop count) and then word 0 (with the stamp, length
and flags) are put into the write buffer, which is then full, and written. The commit
pointer moves to the write pointer in the cycle after word 0 is written, so a head load
never reads a word 0 that is still in the buffer. A rejected frame, and a frame with an
error while ``CTRL.DISCARD_ERR`` is set, moves the write pointer back to the commit
pointer and leaves no trace. The open frame writes only into free words (Overwrite mode),
so such a frame frees no record either.

A frame trigger fires when the matching record is committed, and ``fifo_mode`` is high
from the next cycle. The matching record is therefore committed
before any ring stops overwriting, and it is the newest record of its ring, so it is
never overwritten.

Overwrite mode
--------------

Before the trigger (``fifo_mode`` low), the ring keeps room for a record of the largest
size (18 words) beyond the commit pointer. While the commit pointer is more than 238 words
ahead of the tail, the controller reads word 0 at the tail and moves the tail past that
record. The tail moves only after a commit, and the open frame writes only into free words,
so a frame that leaves no record frees none. A commit of 18 words over records of 2 words
needs nine moves of three cycles, which end 27 cycles after the commit (28 for the upper
channel, whose read waits one cycle behind the lower channel's). The next frame of the
channel fills its first payload word no sooner than 8 bytes after its start (71 cycles at
100 Mb/s), so no write waits for the tail; a write that would pass the tail would wait.
The heads stay empty, so nothing else refers to the freed words.

FIFO mode and drops
-------------------

A frame is admitted in FIFO mode only if the ring has room for a record of the largest
size (18 words) from the commit pointer, that is, if the commit pointer is at most 238
words ahead of the tail. The test is made at the start of frame and, for a frame that is
open when ``fifo_mode`` rises, in the cycle after the rise. A frame that fails it is
dropped: its words are discarded, the write pointer returns to the commit pointer, and
the channel's drop count is incremented (saturating at 65535). The next committed record
of that channel carries the drop flag and the count, and the count then restarts at
zero. Since room is reserved for the whole record at admission, an admitted frame never
waits for room, which matters because the bus does not wait for the ring.

When ``fifo_mode`` rises, a tail read that is in flight is abandoned and its data is
ignored, so no record is dropped from a ring after the trigger. A ring whose tail moves
the rise cuts short holds up to 256 words and admits no frame until a copy frees room.
The head-load pointer then starts from the tail. A ring controller acts on the rise of ``fifo_mode`` before it
acts on read data or a pop that arrives in the same cycle.

Head loading and refill
-----------------------

Each channel has two head slots in the merge, head 0 and head 1, each with a valid bit,
the key (the low K bits of the stamp) and a stale bit. Head 0 always holds the oldest
record of the channel that is in a head, and head 1 is valid only while head 0 is valid.

The ring controller counts its free head slots. While ``fifo_mode`` is high, a slot is
free, no header read of the channel is in flight, and the head-load pointer differs from
the commit pointer, it requests a read of word 0 at the head-load pointer. Two cycles
after the macro takes the read, the word is in the wrapper's output register, and at the
next edge the controller gives it to the merge on ``head_fill``, with the key and the
stale bit (set when the time counter is more than 2^(K-2) cycles past the stamp), and
moves the head-load pointer past the record. The merge writes the key into the first slot
that is empty after that edge's pop. The next header read of the same channel may be taken
by the macro in the cycle after the wrapper register holds the previous word 0, since its
address follows from that word's length.

When both channels of a macro want a header read in the same cycle, the lower channel's
read goes first and the other waits one cycle, so a refill can take five cycles instead of
four. The hold below covers that wait.

``ring_pending[c]`` is high while the head-load pointer differs from the commit pointer
or a header read of channel c is requested or in flight, up to and including the edge at
which its key is written into the head slot. It is taken from the controller's registers
without a register in between.

The merge decision
------------------

The merge decides once every two cycles in two register stages.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register written
   * - Stage 1 (E-1)
     - Three candidates from the twelve head-0 entries (valid, channel, key, stale), and
       the hold bit
   * - Stage 2 (E0)
     - The winner, ``pop`` to the winner's ring controller, and head 0 takes head 1 in
       that channel
   * - E1
     - The ring controller registers the pop: it frees a head slot and starts the copy
   * - E2
     - The macro takes the header read at the head-load pointer
   * - E3
     - The wrapper output register holds word 0
   * - E4
     - The merge writes the key into the first empty head slot of the channel

Stage 1 samples the heads at every second edge, so it always sees the heads after the
previous pop. Stale heads win ahead of all others, in channel order. Among the others, key
a is older than key b when ``(a - b) mod 2^K`` has its top bit set, and equal keys go to
the lower channel.

The hold bit is set when, for some channel, ``ring_pending`` is high and head 0 is empty,
or when ``copy_ready`` is low. A held decision pops nothing, and stage 1 samples again two
cycles later. The time of a decision is its stage-1 edge: every record committed before
that edge is considered, and a record committed later waits for the next decision.

One channel that holds all the oldest records wins at E0 and E2, is held at E4 while its
first refill lands, and wins again at E6 and E8, so it is popped twice every six cycles.
The port needs one 2-word record every 16 cycles.

Record copy
-----------

A pop hands the record of the winner's head 0 to the ring controller, which copies it
into the capture FIFO one word a cycle, word 0 first, on ``copy_valid`` and
``copy_data``. In FIFO mode that record starts at the tail, because heads are popped in
ring order. Once the macro has taken the read of the last word, the tail moves past the
record, and only then may the writer use its words. Only one record is copied at a time.
``copy_ready`` is high when no copy is in progress or queued and the capture buffer's
``record_room`` shows room for a record of 18 words.

Macro access
------------

Two ring controllers share each macro, which takes one access a cycle.

.. list-table::
   :header-rows: 1

   * - Priority
     - Access
   * - 1
     - Header read for a head load or a tail move (the lower channel first)
   * - 2
     - Write from a channel whose two-word buffer is full, including both header words of
       a commit
   * - 3
     - Copy read, one word of the record being copied
   * - 4
     - Write from a buffer that holds one word

Header reads follow pops, which come at most once every two cycles, and commits, so a full
write buffer waits only a few cycles.

Capture state and drain
-----------------------

``fifo_mode`` is high in TRIGGERED and STOPPING. A stop in TRIGGERED refuses new frames
while the open ones finish, and the rings, heads, copy and capture FIFO drain to the port.
Capture returns to IDLE once ``datapath_empty`` is high, and only then does ``fifo_mode``
fall. A stop in ARMED asserts ``clear``, which empties every ring unsent. ``CMD.ARM`` is
accepted only in IDLE, where everything is empty, so the rings always start in overwrite
mode with empty heads.

Messages
--------

The message model treats each signal event between the units as a message, and each unit
as a state machine that accepts it only in the states listed. A message in any other
state is an error.

.. list-table::
   :header-rows: 1

   * - Message
     - From, to
     - Signal
     - Accepted when
   * - FIFO mode
     - Capture control to each ring controller
     - ``fifo_mode`` rises
     - The ring is in overwrite mode
   * - Read data
     - Macro wrapper to ring controller
     - Wrapper output register
     - A head-load or tail read is in flight, or an abandoned one (data ignored)
   * - Head fill
     - Ring controller to merge
     - ``head_fill``, ``head_fill_key``, ``head_fill_stale``
     - A head slot of the channel is free
   * - Pop
     - Merge to ring controller
     - ``pop``
     - FIFO mode, a head loaded, no copy in progress
   * - Copy done
     - Ring controller to merge
     - ``copy_ready`` rises
     - A copy is in progress
   * - Match commit
     - Ring controller to capture control
     - ``match_commit``
     - ARMED (fires the trigger); ignored in every other state

Each ring controller runs three state machines beside its pointers.

.. list-table::
   :header-rows: 1

   * - Machine
     - States
   * - Writer
     - Idle; open (admitted, words buffered and written, commit once the end, the verdict
       and every buffered word are in); dropping (no room, events ignored up to the end
       of frame)
   * - Header read
     - None; load requested; tail requested; load in flight; tail in flight; abandoned
   * - Copy
     - Idle; copying word n of a record of length L

Model results
-------------

Both models are run by ``model/murphi/run_models.sh`` (``make model``), which also runs
a set of variants that each leave out one rule of the protocol and must each find a
counterexample. The script fails if a model reports an error, if a variant finds none, or
if a run takes more than five minutes. It runs outside CI. The runs below used two
threads, on the models of commit e58f9f7, in which the tail moves before the trigger only
after a commit. The whole script took 7 minutes 13 seconds, with every variant finding its
counterexample within 2 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Model and size
     - Result
     - States
     - Time
   * - ``messages``
     - Messages: two channels on one macro, rings of 3 words, records of 1 or 2 words,
       two stamp ages, capture FIFO of 2 words, arm, trigger, stop and drain repeated
     - No error
     - 6,319,061
     - 202 s
   * - ``pipeline``
     - Pipeline: two channels on one macro, up to 4 records a channel, 3-bit keys, ages
       0 to 3 with stale above 2, refill in four cycles
     - No error
     - 321,241
     - 52 s
   * - ``pipeline_refill_five``
     - As ``pipeline``, with a register between the wrapper and the head slot
     - No error
     - 585,153
     - 99 s

The message model checks:

- ownership: no word is freed (the tail moved past it) while a head, a head load or a copy
  refers to it, no write lands in a word that a record owns, and every header read finds
  a record's word 0;
- data: the record that a pop copies has the key that won, and every word copied belongs
  to it;
- order: the merge never decides while a ring with committed records has no head 0, the
  popped head is the oldest loaded head 0 (ties to the lower channel), and each pop takes
  the oldest record of its ring;
- deadlock: from every state in STOPPING, replaying the system with no new frames for
  200 steps empties the datapath and returns to IDLE. Every other state reaches such a
  state in one step (a stop) or is empty, so the datapath can drain from every state;
- that an admitted frame never waits for room, that heads are empty before the trigger,
  and every unexpected message.

The pipeline model checks, at every edge:

- order: each decision picks the oldest of all records in the rings at its stage-1 edge,
  wherever they are (head slot, header read or ring), with stale records first in channel
  order. Stale here means loaded stale, or old enough to be stale once loaded;
- compare: the stale bit is set exactly when the age at load exceeds 2^(K-2), and no
  non-stale head leaves the compare range;
- that head slots, header reads and registered pops add up to two per channel, and that
  a head fill always finds a free slot;
- deadlock: from every reachable state, 40 edges with no new records and no time steps
  empty every ring.

What the models leave out
-------------------------

The models are at the smallest size at which requests collide, and they were cut down to
finish within five minutes. They leave out:

- more than one macro. A run with three channels (two on one macro, one on another, two
  stage-1 groups) did not finish in 25 minutes and was dropped, so the reduction from
  twelve heads to three candidates is checked only as two candidates of one channel each.
  The compare function is the same at both stages;
- in the message model, moving time. Each frame gets an age at its start (0 or 1, never
  older than the channel's previous record), so stale heads and the compare range are
  checked only in the pipeline model;
- in the message model, the drop count and flags, word 1 (a record is word 0 and at most
  one payload word, so a commit writes one header word), the record length beyond two
  words, and the port's timing (the port takes a word whenever the model lets it);
- in the pipeline model, writes and copy reads at the macro (refill reads win it), copy
  back-pressure on the hold, and overwrite mode (records only accumulate before the
  trigger);
- filter verdict timing, errored and cut frames, and ``clear`` in the middle of a copy.
  ``clear`` is modelled as an immediate reset of the whole datapath.

Decisions
---------

The plan leaves the points below open. They are taken as follows, and the run that shows
why is named where there is one.

.. list-table::
   :header-rows: 1

   * - Point
     - Decision
     - Shown by
   * - Room in FIFO mode
     - A frame is admitted only with room for 18 words from the commit pointer, at its
       start or at the trigger. An admitted frame never waits for room.
     - ``messages_room_one``
   * - Tail read at the trigger
     - Abandoned, so nothing is overwritten after the trigger. Heads load from the tail.
     - ``messages_no_abandon``
   * - Copy back-pressure
     - The merge also holds while ``copy_ready`` is low. One copy at a time.
     - ``messages_no_copy_credit``
   * - Hold on every decision
     - The hold applies at every decision, not only until each ring's first head load
       after the trigger.
     - ``pipeline_hold_first_load``, ``pipeline_no_hold``, ``messages_no_hold``
   * - ``ring_pending`` timing
     - Unregistered from the ring controller into stage 1, and high until the head fill
       is written. The decision's time is the stage-1 edge.
     - ``messages_no_hold``
   * - Header reads of two channels at one macro
     - The lower channel first. The refill of the other then takes five cycles, which the
       hold covers.
     - ``pipeline_no_hold``, ``pipeline_refill_five``
   * - Refill into an empty head 0
     - A head fill goes to the first slot that is empty after the same edge's pop, so
       head 0 never waits behind an empty slot.
     - Invariant in both models
   * - Successive header reads of a channel
     - The next read is taken by the macro in the cycle after the previous word 0 is in
       the wrapper register.
     - ``pipeline``
   * - Message order at a ring controller
     - ``fifo_mode`` first, then read data, then a pop.
     - ``messages``
   * - Commit writes
     - Word 1 and word 0 go through the full write buffer, at priority 2.
     - Not modelled
   * - Age bound
     - A loaded head must be popped before its age reaches 2^(K-1). The drain-time bound
       (0.25 ms against 0.58 s at K = 28) gives this; nothing in the RTL enforces it.
     - ``pipeline_no_age_bound``

Counterexamples
---------------

Every variant below found a counterexample, and each one is a testbench case in the
Gomti-TCU ring and merge counterexamples, where it runs with the rule in place.

.. list-table::
   :header-rows: 1

   * - Run
     - Rule left out
     - Counterexample
     - Test case
   * - ``pipeline_hold_first_load``
     - Hold after the first head loads
     - One channel wins twice in a row, and its refill lands on the edge at which stage 1
       samples, so another channel's younger record goes out (review finding R2).
     - ``merge_same_channel_burst`` in the ``merge_order`` run
   * - ``pipeline_no_hold``
     - The hold
     - At the trigger, the second channel of a macro waits for its header read, and the
       first decision sends the other channel's younger record.
     - ``merge_trigger_shared_macro`` in ``merge_order``
   * - ``messages_no_hold``
     - The hold
     - After the trigger, a record commits into an empty ring while another ring's head
       is loaded, and the merge decides before the new record has a head. That record
       can be the older one, since its frame can have started first.
     - ``merge_commit_during_drain`` in ``merge_order``
   * - ``messages_no_abandon``
     - Abandoning the tail read
     - The tail read returns after the trigger and frees the record that the first head
       load has read.
     - ``ring_trigger_during_overwrite`` in ``full_rings``
   * - ``messages_room_one``
     - Room for a largest record
     - A frame admitted with too little room cannot write its payload.
     - ``ring_full_fifo_drop`` in ``ethernet_drain``
   * - ``messages_no_copy_credit``
     - ``copy_ready`` in the hold
     - The merge pops during a copy and the capture FIFO overflows.
     - ``capture_fifo_full`` in ``full_rings`` and ``workload``
   * - ``pipeline_no_age_bound``
     - The age bound
     - A non-stale head ages past half the key range and loses to a newer key.
     - ``merge_stale_head`` in the capture datapath unit bench
