Lamprey-SAT specification
=========================

Lamprey-SAT is the saliency and attention tracker of an edge vision processor. It sits beside one event
camera, takes the camera's group events on four sensor lanes, and keeps two views of the 256 x 256 pixel
array: a time surface with the timestamp and polarity of the last event of every pixel, and a pooled
activity map of 32 x 32 cells that decays with a programmable half-life. From the pooled map it computes
center-surround saliency, follows four 32 x 32 attention windows, and streams the decayed time surface of
each window to the NPU on a 128-bit AXI4-Stream. It is built on ASAP7 at 1.0 GHz as the top ``lamprey``
with four instances of one hardened partition ``quadrant``.

The ports and registers are specified in the interface document. The coincidence filter and the group
event format follow the paper Near-chip Dynamic Vision Filtering for Low-Bandwidth Pedestrian Detection,
sections Event Parser and Coincidence Detection.

Normal operation
----------------

Each lane word is one group event: one row, one group of eight adjacent columns, and two polarity bits
for each of the eight pixels. The lane FIFOs carry the words into the core clock domain. The dispatcher
sends each word to the quadrant that owns its pixels, with local coordinates. A quadrant reads the
time-surface word that holds the group, applies the coincidence filter, writes the merged word back, and
adds the number of filtered pixels to the pooled-map cell of the group.

In a loop of frames, the top gathers the four pooled maps into one of two map buffers, computes
saliency from it while the next frame is gathered into the other, picks up to four winners with
inhibition of return, moves the four windows toward them, reads the time surface under each window
through the quadrants' decay lanes, and streams the four windows.

Group event word
~~~~~~~~~~~~~~~~

========= ======================================================================
bits      meaning
========= ======================================================================
[31:29]   ignored
[28:21]   row, 0 to 255, row 0 is the top row of the image
[20:16]   column group, columns ``8*g`` to ``8*g + 7``
[15:0]    polarity pairs, pixel ``i`` (column ``8*g + i``) in bits [2i+1:2i]
========= ======================================================================

A polarity pair is ``01`` for an ON event, ``10`` for an OFF event, and ``00`` or ``11`` for no event.
A word with no event pixel is still a valid event. It updates the pooled-map cell's decay and nothing else.

Row bit 7 and column-group bit 4 select the quadrant ``q = {row[7], group[4]}``. The dispatcher passes
``{row[6:0], group[3:0], polarity[15:0]}`` as the quadrant's 27-bit local event.

Time base
~~~~~~~~~

The time base counts ``clk_core`` cycles. A tick lasts ``max(TICK_PERIOD, 255) + 1`` cycles. The
timestamp is a 7-bit tick count that wraps. A half-life epoch lasts ``HALF_LIFE + 1`` ticks, and the epoch
is a 16-bit count that wraps. The top broadcasts both counts to the quadrants through registers, so a
quadrant sees them two cycles late. Both counts are 0 after a core reset. The cycle count starts when the
top's logic leaves reset and runs through the SRAM clear. A new ``TICK_PERIOD`` applies to the tick in
progress, which ends once its count reaches the new period, or within three cycles of the write's access
if it is already past. A new ``HALF_LIFE`` applies to the epoch in progress, which ends at its next tick if
it is already past.

Pixel state and age
~~~~~~~~~~~~~~~~~~~

A time-surface pixel is one byte: polarity in bit 7 (1 for ON) and the timestamp of its last event in bits
[6:0]. Its age is ``(now - timestamp) mod 128``, where ``now`` is the quadrant's current timestamp. A pixel
with an age of 64 or more is aged out. The scrub keeps an aged-out pixel's age between 64 and 127, so that
a timestamp never wraps back into the range of live ages.

Coincidence filter
~~~~~~~~~~~~~~~~~~

A time-surface word holds 16 pixels of one row (columns ``16*w`` to ``16*w + 15``). A group event fills one
half of a word. Event pixel ``j`` of the word counts when one of its horizontal neighbours ``j - 1`` or
``j + 1`` inside the same word either

- is an event pixel of the same group event with the same polarity, or
- holds, before this event, the same polarity with an age of at most ``FILTER_WINDOW`` ticks
  (and is not aged out).

Pixels 0 and 15 of a word have one neighbour in the word, and count only through it. Reading the
neighbouring word would take a third bank access per event, so the filter does not look across word
edges, and therefore not across quadrant seams either. This is a stated limitation.

Every event pixel is written to the time surface (polarity and ``now``), whether it counts or not. Only
the count of the filtered pixels (0 to 8) goes into the pooled map.

Events are applied in the order the quadrant accepted them. The result equals applying them one at a
time, each seeing every earlier event's writes, so two events on one word in successive cycles filter as
if far apart in time. The reference model works this way.

Pooled map
~~~~~~~~~~

A cell covers 8 x 8 pixels, so a quadrant has 16 x 16 cells and a group event falls in exactly one cell,
``(row[6:3], group[3:0])``. A cell is 32 bits: a 16-bit count in [15:0] and the 16-bit epoch of its last
update in [31:16]. Two cells share a regfile word, the even group in [31:0] of the 64-bit word. The word
address is ``{row[6:3], group[3:1]}``.

The decayed count of a cell is ``count >> min(elapsed, 16)``, where ``elapsed = (epoch_now - epoch) mod
65536``. An event writes ``min(decayed + filtered, 65535)`` with the current epoch. A pass over the map
writes every cell's decayed count back with the current epoch. The export of each frame is such a pass,
and while frames stop, as under a held stream, the quadrant makes a silent pass of its own (section
Pooled-map pipeline and export). A cell that nobody touches therefore never holds an epoch older than
32,780 epochs, far from the 65,536 of a wrap (see Budgets, Epoch wrap).

Decay lanes and patch pixels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A patch pixel is 8 bits: polarity in bit 7 and a magnitude in [6:0]. For a pixel of age ``a``:

- if ``a >= 64``, the patch pixel is 0;
- else the magnitude is ``127 >> min(a >> DECAY_SHIFT, 7)``, and the patch pixel is 0 when the
  magnitude is 0, else ``{polarity, magnitude}``.

The magnitude halves every ``2**DECAY_SHIFT`` ticks. ``now`` is taken when the decay lane converts the
word. A quadrant has ``DECAY_LANES`` lanes, each converting one pixel a cycle, so a 16-pixel word takes
``16 / DECAY_LANES`` cycles.

Scales and saliency
~~~~~~~~~~~~~~~~~~~

The gathered map ``f`` has 32 x 32 cells of 16 bits, cell ``(y, x)`` of the image at map buffer word
``8*y + x/4``, bits ``[16*(x%4)+15 : 16*(x%4)]``. Quadrant ``q`` fills cells ``y = 16*q[1] + row[6:3]``,
``x = 16*q[0] + group[3:0]``. The two coarser scales are block means with truncation:

- medium ``m(Y, X) = (sum of f over the 2 x 2 cells of block (Y, X)) >> 2``, 16 x 16 values;
- coarse ``k(Y, X) = (sum of f over the 4 x 4 cells of block (Y, X)) >> 4``, 8 x 8 values.

The saliency of cell ``(y, x)`` is ``min(65535, max(0, f(y, x) - k(y/4, x/4)) + max(0, m(y/2, x/2) -
k(y/4, x/4)))``, stored in the saliency map at the same word and lane as ``f``. The unit works one block
of 4 x 4 cells at a time, the four words of one coarse value. A first read of the four words forms ``m``
and ``k``, and a second read forms saliency, so only one coarse block is held at a time.

Winner-take-all with inhibition of return
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the saliency map of a frame is complete, up to four winners are picked in turn, each by one scan of
the map. A cell is a candidate when its saliency is at least ``SAL_THRESHOLD`` and it is not inhibited.
The winner of a scan is the candidate with the highest saliency, and among equals the lowest index
``32*y + x``. A winner inhibits every cell within two cells of it, ``|y - wy| <= 2`` and
``|x - wx| <= 2``, for the later scans of the frame. A scan without a candidate ends the frame's picks.

Tracker
~~~~~~~

Window ``k`` has a position ``(py, px)`` in cell units with four fraction bits. Its origin in pixels is
``(8*floor(py), 16*floor(px/2))``, so its columns start on a time-surface word and it covers exactly 64
words. Winner ``k`` of a frame, found at cell ``(wy, wx)``, gives the target
``ty = clamp(wy - 2, 0, 28)`` and ``tx = clamp(wx - 2, 0, 28)``, and the position moves by
``p = p + (((t << 4) - p) * GAIN) >>> 4`` in each axis (``GAIN`` from 0 to 16, larger values act as 16,
arithmetic shift). A window without a winner in the frame keeps its position. After a core reset the
windows are at cell positions (0, 0), (0, 28), (28, 0) and (28, 28).

Window assembly and stream
~~~~~~~~~~~~~~~~~~~~~~~~~~

Windows are assembled and streamed in the order 0 to 3. Window ``k`` owns words ``64k`` to ``64k + 63`` of
the window buffer, row ``r`` and word ``c`` of the window at ``64k + 2r + c``. Assembly requests the part
of the window in each quadrant it covers, in quadrant order, one quadrant at a time, and writes the
returned words. It requests the readouts of window ``k``, which convert its words, only after the last
beat of window ``k``'s previous packet has been accepted, so that every packet comes from one readout.

A packet is 64 beats of one window in buffer order. ``m_axis_tlast`` is set on beat 63, and
``m_axis_tuser`` on beat 0 of window 0. Register ``WIN_POS_k`` takes the window's origin when its beat 0
is accepted.

Frames
~~~~~~

Frames run back to back. The gather of frame ``n`` fills buffer ``n mod 2`` and starts when the saliency
unit has finished with that buffer. Saliency, the picks, the tracker update and assembly of frame ``n``
follow in turn. Saliency of frame ``n`` starts once the picks and tracker update of frame ``n - 1`` have
ended, and the picks of frame ``n`` once the assembly of frame ``n - 1`` has ended. The gather of frame
``n`` therefore starts only after every packet of frame ``n - 5`` has been accepted, and a held stream
stops the gathers and their exports. ``FRAME_COUNT`` counts frames whose four packets have been sent,
one cycle after the last beat is accepted.

Quadrant
--------

Event pipeline
~~~~~~~~~~~~~~

The quadrant holds an input queue of four events. The top keeps a credit count for it, starts at zero,
and sends an event only with a credit. The quadrant returns one credit a cycle on ``evt_credit`` for each
queue entry it frees, and four in its first cycles after the SRAM clear. ``evt_credit`` comes from a
register set by the issue that frees the entry, and an event that finds the queue empty is issued in the
cycle after the quadrant's input register takes it.

The queue issues one event a cycle to the time-surface bank of its row, ``row[1:0]``. An event to the same
bank as the event issued in the previous cycle waits one cycle. An issued event reads its word, the filter
and merge take two cycles, and the merged word is posted to the bank's write buffer three cycles after
issue, visible to every later read from the fourth. The pooled-map update starts three cycles after issue.
Each update completes within five cycles of its own read.

Time-surface banks
~~~~~~~~~~~~~~~~~~

Each bank is a 256 x 128 single-port SRAM: 32 rows of the bank times 8 words a row, at address
``{row[6:2], group[3:1]}``, and the group fills half ``group[0]`` of the word. A bank port takes one access
a cycle. Its arbiter serves, in this order: a waiting readout read, the oldest posted write when the
two-entry write buffer is full, a new event read, a posted write, then the scrub. A read of a word that has
a posted write waiting takes the newest posted data (forwarding). The merge also takes the newest data of
an event still in the pipeline on the same word, so that back-to-back events on one word see each other.

Scrub
~~~~~

Each bank has its own scrub, which visits the bank's 256 words in turn. It reads the word and, if any pixel is aged out,
writes it back with each aged-out pixel's timestamp set to ``now - 64``. A rewrite is cancelled, and the
word read again, whenever an event to that word is issued after the scrub's read and before its rewrite,
so an event is never overwritten with an older copy. The scrub uses free slots. After waiting 32 cycles
for one, it takes the next slot ahead of events. Every word is scrubbed at least once every 10,240 cycles
(see Budgets).

Pooled-map pipeline and export
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 128 x 64 regfile is read and written every cycle. An update reads the word, decays and increments the
cell, and writes it back within five cycles, taking the newest value of an update still in flight on the
same word.

``map_req`` starts an export of all 128 words in address order. An export read takes a regfile read slot
that no event uses. After waiting 256 cycles, the export takes one read slot in eight until it ends, and
the event queue waits in that cycle. Each export word is sent on ``map_data`` as two decayed counts, and
written back as described under Pooled map.

The quadrant keeps bit 14 of the epoch at which its last pass began, and after a reset it counts as if a
pass had begun at epoch 0. Once that bit of the epoch has changed twice since the start, 16,385 to 32,768
epochs later, and no pass runs, it starts a silent pass. A silent pass reads, decays and writes back all 128 words exactly as an
export does, in the same slots, but sends nothing on ``map_valid``. A ``map_req`` during a silent pass ends
it and starts an export from word 0, which sends all 128 words. The passes need the regfile's read port,
which belongs to the BIST controller in BIST mode, so a silent pass that falls due there waits without
reading until the next reset.

Window readout
~~~~~~~~~~~~~~

``win_req`` starts a readout of ``win_rows`` rows from ``win_row`` and ``win_words`` words a row from
``win_word``, in row-major order. Each word is read from its bank ahead of events, converted by the decay
lanes and sent on ``win_data``. A readout of 64 words takes each bank at most 16 slots and ends within
``64 * 16 / DECAY_LANES + 16`` cycles when no readout is waiting.

SRAM clear
~~~~~~~~~~

After a reset and at the end of BIST, every word of every SRAM of the level is written to its empty state
in 256 cycles: time-surface pixels with polarity 0 and timestamp ``now - 64`` (aged out), pooled cells
zero, map and window buffers zero. No credit is returned, no export or readout answered, and no frame
started before the clear ends.

Memory BIST
~~~~~~~~~~~

Each level has one March C- controller at core speed over every SRAM of that level, all in parallel,
with solid data backgrounds: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0). The
SRAM wrappers switch the SRAM ports to the controller while ``mbist_mode`` is 1. ``mbist_mode`` is static
and may change only while ``rst_core_n`` is asserted. A rising edge of ``mbist_start`` (synchronized at the
top) starts the controllers. ``mbist_done`` rises when all have finished and ``mbist_fail`` when any read
missed, and both hold until the next reset. The clear follows the test. With ``mbist_mode`` at 1 the
dispatcher sends no events, so lane words fill the FIFOs and are then dropped and counted. The register
port works as in functional mode, but no packet is sent, because the quadrants start no export while
their SRAMs belong to the controllers and the first frame's gather therefore never ends.

Top
---

Lane FIFOs and dispatcher
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has an asynchronous FIFO of ``LANE_FIFO_DEPTH`` (16) words from ``clk_sensor`` to ``clk_core``
with Gray pointers, and the dispatcher holds each lane's head word in a register of its own, so a lane
holds 17 words while its quadrant takes none. A word that finds its FIFO full is dropped and counted in
``DROP_COUNT_L``. The
dispatcher has one round-robin arbiter for each quadrant over the four lane heads, and sends at most one
event a cycle to each quadrant when it holds a credit for it. Its credit count for a quadrant takes
``evt_credit`` from the quadrant's pin through its adder, with no register between, so the credit loop is
four cycles (see Budgets, Throughput). A lane head waits while its quadrant has no credit or the arbiter
serves another lane. A lane word is written into its FIFO at the ``clk_sensor`` edge after the one that
samples it, and is issued to its bank at the earliest in the ``clk_core`` cycle that starts at the fifth
``clk_core`` edge after that write. It is issued later while its FIFO, the arbiter,
its quadrant's credits or input queue, its bank, a readout or an export holds it back.

A writer writes only while it sees the core ready, through a synchronized ready flag that the core raises
once it has seen the writer closed after a reset. A core reset also reaches the writers through a reset
synchronizer of their own on ``clk_sensor``, which asserts with ``rst_core_n``. The writers close at the
first ``clk_sensor`` edge after the pin falls, and from then on every word is dropped and counted, however
short the reset. A lost-core flag, set while that synchronizer holds the writers in reset, then keeps each
writer closed until the writer has seen the core's ready flag low, so that it cannot reopen on an old or
still crossing flag before the core has flushed the FIFO. The core holds its ready flag low while it sees
the lost-core flag, through a two-flop synchronizer without reset, so the writer drops the flag before the
core raises its ready flag again, whatever the ratio of the clocks. The writer opens on the flag that the
core raises early in the SRAM clear. The interface, section Requests that meet, gives the timing.

Register port
~~~~~~~~~~~~~

The register port is a four-phase request and acknowledge handshake on ``clk_reg``. The request crosses to
``clk_core`` through a two-stage synchronizer, the register file in the core domain performs the access,
and the acknowledge crosses back. A register write has taken effect in the core when ``reg_ack`` rises.

A read's data is held in a register of the register file that has no reset and changes only at a read's
access, and the port takes it with the done level. A read whose done level has reached the port's
synchronizer when a core reset begins therefore still returns the register's value at its access. One
whose done level has not is served again after the SRAM clear and returns the value then.

Drop count clear
~~~~~~~~~~~~~~~~

From release 1.1 a register write to ``DROP_COUNT_L`` clears lane ``L``'s count, whatever the data. The
count stays where release 1.0 keeps it, a 16-bit saturating binary counter with a Gray copy on the FIFO's
write side in ``clk_sensor``, because only that side sees every drop, and a core reset alone must leave
the count as it is. The clear therefore crosses from ``clk_core`` to ``clk_sensor``.

The crossing is a four-phase handshake for each lane. The register file turns the write's access into a
one-cycle clear strobe for the lane, which sets a clear-wanted flag in the core. The core raises its request
level while the flag is set and the synchronized acknowledge is low, and clears both the flag and the request
only in a cycle where the acknowledge is high while the request is high. A strobe in that cycle keeps the
flag set, so its clear follows once the acknowledge has fallen. On the sensor side the request passes a
two-stage synchronizer without reset and is delayed once more into a seen flag. The cycle where the
synchronized request is high and the seen flag is still low clears the count. The seen flag is delayed once
more into the acknowledge level, which crosses back through a two-stage synchronizer cleared by the core
reset. A drop in the clearing cycle is counted after the clear, so the count restarts at 1. The clear takes
precedence over the hold at 0xFFFF. The new flops are scan flops, stitched into the top's four chains.

The clear makes the Gray copy jump by several bits at once, which the core's synchronizers could sample
half done. No read can see that, because of the register port's timing. The jump has passed the core's
synchronizers 18 cycles after the write's access, and the next access comes at least 53 cycles after it, or
38 when a register reset re-serves a request held over it. The bench asserts that gap after every clear.
The jump of a sensor reset is hidden as in release 1.0, since the core reads 0 while the synchronized
``sensor_up`` flag is low.

================================== =======================================================================
step, counted from the write's     ``clk_core`` cycles, worst case
access
================================== =======================================================================
clear-wanted flag set              1
request level high                 2
count cleared on the sensor side   15, which is 2 to 4 ``clk_sensor`` cycles after the access
new count in the core's            18
synchronizers
acknowledge level high             19
acknowledge synchronized, flag     23
and request cleared
handshake ended, acknowledge low   44
in the core
================================== =======================================================================

The next register access comes at least 53 ``clk_core`` cycles after a write's access, because the done
level must cross to ``clk_reg`` and back before the next request can start, so a read in the request after a
clear always returns the words dropped since the clear. A second clear of the same lane that reaches the
core while the first is still in its request phase is merged with it. This cannot happen with the register
port's timing, and if it did the count would hold up to the drops of one handshake (at most 6 words) that
the second clear should have removed. A second clear during the return phase, which a register reset can
bring about, waits for it and is then performed in full.

A reset of one domain alone during a clear:

- Sensor reset: the count is cleared by the reset itself and held at 0 until the domain runs again. The
  seen flag and the acknowledge have no reset and keep following the request, so the handshake finishes
  while the reset lasts, and a request that rises during the reset or in the first cycle after it, while
  ``sensor_up`` is still low, clears nothing more.
- Core reset: the clear-wanted flag, the request level and the acknowledge synchronizer reset. A clear
  whose request has not reached the sensor side is lost, one that has is done. A falling request clears
  nothing, and the core raises no new request until the old acknowledge has fallen. No write can reach
  the core during its reset or the SRAM clear that follows, and a lost handshake has settled within 44
  cycles, long before the clear ends. As for every write, a clear whose done level had not yet reached the
  register port when the core reset came is performed again once the SRAM clear has ended, and
  ``reg_ack`` rises only then. The count then holds the words dropped from that second clear on, and the
  words dropped during the reset and the SRAM clear are lost from it.
- Register reset: as for every write, the clear is done if its access reached the core before the reset.
  A request held high over the reset is served again after it, so the clear is performed a second time,
  at least 38 cycles after the first access.

Clocking
--------

================ =============================================== ==========================================
clock            source                                          registers
================ =============================================== ==========================================
``clk_core``     port, 1.0 ns                                    clock generator's counter and enables
``core`` gated   ``u_gate_top``, equals ``clk_core`` in func     every other core register of the top
``quadrant q``   ``u_gate_quadrantq``, equals ``clk_core`` in    every register of quadrant ``q``
                 func, ``phaseq_clk`` in test
``clk_sensor``   port, 4.0 ns, ``phase0_clk`` in test by mux     lane capture, FIFO write side
``clk_reg``      port, 10.0 ns, ``phase0_clk`` in test by mux    register port
================ =============================================== ==========================================

The clock generator holds a two-bit phase counter and the five gate enables on ungated ``clk_core``. They
are not scan flops and are reset to phase 0 by the core reset. In functional and BIST mode every gate is
open. With ``test_mode`` high, gate ``q`` is open only in the cycle where the counter equals ``q``, and the
top's gate with gate 0, so ``phaseq_clk`` is a 0.5 ns pulse every 4 ns, ``q`` ns after phase 0. The gates'
test-enable pins are tied low, so shift can neither stop nor speed up the phases. ``scan_clk`` forwards
``phase0_clk`` to the tester.

Clock tree
~~~~~~~~~~

The quadrant's tree starts at its ``clk`` pin. The top's tree balances its own registers to the clock
latency that the quadrant's timing view states at its ``clk`` pin, so that the boundary registers on both
sides see nearly the same edge. SRAM clock pins hang on the register tree.

Behind ``u_gate_top`` the top's tree is one balanced group of every register that runs on phase 0 in
capture and shift. It reaches the core registers directly and the sensor and register-port registers
through their test clock muxes, so the scan paths between these registers see one edge and need no hold
buffers for skew. The flow's constraints stop the core clock at the muxes, so the two clock inputs of
each mux trade nets while the tree is built and trade back afterwards. In functional and BIST mode
``clk_sensor`` and ``clk_reg`` reach the same branches from their own pins through the mux's other
input. They are asynchronous to the core clock, so their insertion delay is free and only the skew
among their own registers counts.

Resets
------

Each top clock has its own reset, asserted asynchronously and released through a reset synchronizer of two
asynchronously cleared flops outside the scan chains. Logic uses synchronous reset. In functional and BIST
mode a reset pin held low for any time, even between two edges of its clock, resets its whole domain,
since the synchronizer then holds the domain in reset for two more edges. In test mode the synchronizer
output follows the raw reset input. The quadrant's ``rst_n`` is driven by a register of the top from the
core reset. The lane writers take the core reset through a second synchronizer of the same kind on
``clk_sensor``.

============== ================================================================================
reset alone    effect
============== ================================================================================
sensor         lane capture and FIFO write sides reset. Every FIFO is flushed, its words are lost
               and not counted. Drop counters cleared. Lane words are ignored until three
               ``clk_sensor`` cycles after release. The core keeps running.
core           the core's control registers, the quadrants, the time base and the register file's
               settings go to reset values. FIFOs flushed. The writers drop and count every word
               sampled from the first ``clk_sensor`` edge after ``rst_core_n`` falls until the
               lanes see the release, early in the SRAM clear that follows (the interface, section
               Requests that meet). Later words wait in the FIFO and are dropped and counted only
               when it is full. ``m_axis_tvalid`` is low. A register request waits and is served
               after the clear.
register       the handshake logic resets and ``reg_ack`` falls. A request in flight is dropped,
               although a write that already reached the core stays done. The first request after
               release is served normally.
============== ================================================================================

Release
~~~~~~~

A reset pin that rises between two edges of its domain's clock is released at fixed rising edges of that
clock, counted from the first edge after the pin rises. The table gives them for functional and BIST mode.

========== ================ ============================== ================================================
domain     synchronizer     logic runs from                seen at the ports
========== ================ ============================== ================================================
core       edge 2           edge 4 at the top, edge 5 in   ``mbist_done`` at edge 3,081, for a BIST start
                            the quadrants                  taken during the clear
sensor     edge 2           edge 3                         the lane word sampled at edge 4 is the first
                                                           one taken
register   edge 2           edge 3                         ``reg_ack`` at edge 6, for a request held high
                                                           over the release
========== ================ ============================== ================================================

In the core, the top's reset register and the quadrants' ``rst_n`` registers take the synchronizer output
at edge 3, and each quadrant registers its ``rst_n`` once more. The clock generator takes the synchronizer
output itself and runs from edge 3. The SRAM clear follows at once. In BIST mode a start that the
controllers have taken during that clear begins the march when the clear ends. A quadrant's clear ends at
edge 260, the march of 2,560 accesses and the closing clear of 256 follow, and its done flag passes the
quadrant's status register, the top's boundary register and the ``mbist_done`` register, so
``mbist_done`` rises at edge 3,081. At a quadrant's own ports, counted from the first edge after its
``rst_n`` rises (the top's edge 4), its ``mbist_done`` rises at edge 3,076, whether a read missed or not.

A lane's capture is enabled by a flag that sets at edge 3, so it takes its first word at edge 4 and words
sampled at edges 1 to 3 are ignored. The register port takes a request that is high at edge 3. The
core performs it within that ``clk_reg`` cycle, and the done level's two-stage synchronizer and the
acknowledge register make ``reg_ack`` rise at edge 6.

Test
----

``test_mode`` and ``scan_en`` go from the pins to the quadrants without a register, because a scan flop
in their path would load chain data while shifting. They are the only quadrant inputs not driven from a
top register.

Every flop is a scan flop except the reset synchronizer stages, the clock generator's counter and gate
enables, and the top's chain retiming registers. Each quadrant has eight chains and the top four, each
level's lengths within 10%. Top chain ``4 + 8q + c`` runs through chain ``c`` of quadrant ``q`` between a
head and a tail retiming register on ``phase0_clk``. The head into quadrant 0, on the same phase, has a
lockup latch, so a chain through quadrant 0 takes one shift cycle more than one through the others. In capture mode the same staggered clocks run with ``scan_en`` low.

=========== ============= =========== ============== =========================================
mode        ``test_mode`` ``scan_en`` ``mbist_mode`` clocks
=========== ============= =========== ============== =========================================
func        0             0           0              ``clk_core``, ``clk_sensor``, ``clk_reg``
bist        0             0           1              ``clk_core``
capture     1             0           0              ``phase0_clk`` to ``phase3_clk``
shift       1             1           0              the same
=========== ============= =========== ============== =========================================

``scan_en`` changes between shift and capture only after the phase 3 edge of a shift cycle and before the
next phase 0 edge, so that all four phases of one shift cycle see the same value. The tester drives it 2.95
to 3.15 core periods after the rising edge of ``scan_clk`` at the pin, which lags phase 0 inside by the
forwarding delay. The capture mode's constraints leave ``scan_en`` free and time its change against every
phase. Phase 0 takes it at its next edge, and phases 1 to 3 take it at their edges of that same next shift
cycle, by a setup multicycle of 2. The multicycle holds because the hold check stays on the edges of the
cycle of the change, which the change must miss, so no phase can take it a cycle early. Phase 3's edge is
the tightest hold and the next phase 0 edge the tightest setup. The partition's capture mode leaves
``scan_en`` free too, timed within its boundary budget.

Budgets
-------

Throughput
~~~~~~~~~~

The lanes deliver at most one word a core cycle in total. With rows rotating over the banks, a quadrant
takes one event a cycle, so a burst spread over the quadrants leaves each of them at a quarter of its
capacity. The full-rate burst used for throughput and power puts a word on every lane in every
``clk_sensor`` cycle, word ``n`` of lane ``L`` for quadrant ``(L + n) mod 4`` with its row in bank
``n mod 4``, while all four windows read out.

One event a cycle needs the quadrant's four credits to cover the credit loop. An event sent in cycle 0 sets
``evt_valid`` at edge 1, the quadrant's input register takes it at edge 2, and an empty queue issues it at
once and sets ``evt_credit`` at edge 3. The credit count takes ``evt_credit`` through its adder at edge 4,
and the credit is spent again in cycle 4. The loop is four cycles long, so four credits keep an event in
every cycle, as long as the banks rotate and no readout or export takes a slot. A fifth cycle in the loop
would hold a quadrant to four events in five cycles.

Lane FIFO depth
~~~~~~~~~~~~~~~

A lane fills at one word every four core cycles. The longest stall of a quadrant's events is a window
readout of 64 words at 8 lanes, 128 cycles of readout slots spread over four banks, plus an export at one
slot in eight. In the burst a quadrant needs 0.25 event slots a cycle and loses at most half its slots to a
readout, so a lane head waits at most about 64 cycles, 16 lane cycles. 16 words cover that, and a burst
that puts several lanes on one quadrant is covered while it lasts less than about 64 lane words.

Scrub period
~~~~~~~~~~~~

A tick is at least 256 cycles. The scrub takes at most 40 cycles a word of each bank (one bounded wait of
32 cycles and a read and a write), so it covers a bank's 256 words in 10,240 cycles, or 40 ticks at the
shortest tick. Between two visits an aged-out pixel therefore ages from 64 to at most 104, and a live
pixel of age 63 to at most 103, both below the 128 of a wrap.

Epoch wrap
~~~~~~~~~~

An epoch is at least one tick, 256 cycles, so the 16-bit epoch wraps after 16.7 million cycles. The
elapsed count of a cell is right while its last write lies fewer than 65,536 epochs back. Bit 14 of the
epoch changes every 16,384 epochs, so its second change after a pass began, and with it the next pass,
comes at most 32,768 epochs later. A pass writes its last word at most 256 + 8 x 128 = 1,280
cycles after it begins, plus the five cycles of the update pipeline. Those 1,285 cycles hold at most six
epoch changes at the shortest epoch of 256 cycles. Every pass that runs to its end writes every cell. Only
a silent pass can be cut short, by a ``map_req`` that arrives while it runs and restarts it as an export,
which takes up to six epochs more. Two writes of a cell by passes therefore lie at most 32,768 + 6 + 6 =
32,780 epochs apart, and an event or a pass that meets the cell sees an elapsed count of at most 32,780,
about half the wrap. While frames run, each frame's export is a pass, and a frame takes at most about
4 x (256 + 8 x 128) cycles of exports plus its readouts, well under 20,000 cycles.

Floorplan
~~~~~~~~~

The requirements plan a quadrant of about 24,000 cells and 5,000 flops. The design is smaller, because
``DECAY_LANES`` at its maximum of 16 adds little logic, and neither padding nor a cut in function would be
right. At RTL freeze a quadrant synthesizes to 15,831 cells with 3,524 flops and places to 18,333 cells. Its
routed cells, taps included, cover 2,791 um2, beside 5,899 um2 of macros (four banks of 16.72 x 84 um and a
regfile of 8.36 x 33.6 um). The four banks stand upright along the north edge in two facing pairs, and each
pair's merge and forwarding logic fills the channel between them. The regfile, the event input, the map
export and the decay lanes lie in the south band next to the pins, which are on the south edge.

The floorplan scripts size the core from the synthesized area, the scan flops' growth, a repair allowance of
5% and the taps, at 56% utilization of the area outside the macros, and add a 2.16 um band at its north and
south edges. That gives a quadrant of 103.9 x 108.0 um (11,221 um2) with a core of 10,772 um2, where the
routed cells fill 57.3% of the area outside the macros. The outline that 56% gives on the routed cell area is 2,791 / 0.56 +
5,899 = 10,883 um2 of core and about 11,340 um2 with the band, so the goal for the quadrant's die is at most
11,400 um2.

The top's SRAMs keep the orientation of their layout (R0, R180, MX or MY), because fins and gates run one
way over the whole die. The upright window buffer is 84 um high, so the strip between the two rows of
quadrants is 97.2 um high, 84 um of macro, 6 um of halo on each side and the rest to the row grid. The die is
217.5 um wide (two quadrants and a 9.72 um channel) and 313.2 um high (two quadrants and the strip), 68,125
um2. The top's own logic synthesizes to 15,466 cells with 4,997 flops and places to 25,267 cells. With
quadrants at the 56% outline, each side grows by about 0.5%, which makes a die of about 218.5 x 314.3 um, or
68,680 um2, and the goal for the top's die is at most 68,800 um2. The sizes are derived again in the floorplan
scripts from the synthesized area and the macro views.

The figures above are those of the routed layouts that the whole sign-off at RTL freeze read, from the flow
at commit 5831117.

IR drop
~~~~~~~

The limit of 3% at 1.25 times the burst's power is 2.4% at the burst's power, because static drop is linear
in current. The quadrant takes 0.4%, from its M6 pins to its cells, and the top 2.0%, from the bumps to the
quadrant pins and its own cells. The same shares hold at shift power.

Each level's sign-off configuration measures power and drop on two workloads, chosen by its ``workload``
variable. The functional one is the bench's ``workload`` run. Each SRAM counts with the internal power of its
Liberty view at the run's activity and, on top of that, with the requirements' estimate for it (2.0 mW for a
256x128 macro, 1.2 mW for a 256x64 and 0.9 mW for the regfile), so its share is counted twice over and the
SRAM part of the total is an estimate on the high side. The shift one is the bench's ``shift`` run from its first to its last shift clock, with random data through
every chain on the staggered phases and each SRAM at its estimate of 0.05 mW. At the top each partition
instance counts with the power of the partition's own run on the same workload.

Scan chains
~~~~~~~~~~~

The requirements' quadrant of about 24,000 cells would have had about 5,000 flops and eight chains of
about 625. The quadrant's 3,524 scan flops form eight chains of 440 and 441 flops. The top's own scan flops
form four chains of 1,228. In release 1.1 the drop count clear's 32 new flops join the chains of their
nearest clock peers, which gives 1,230, 1,254, 1,232 and 1,228. A top chain through a quadrant is that quadrant's chain plus two retiming
registers. The scan shift simulation of the final netlist needs 441 or 442 shift cycles for a chain through
quadrants 1 to 3, and one more, 442 or 443, through quadrant 0 for its lockup latch.

Compact top
-----------

Release 1.2 is a derivative of the top that recovers the area of the strip. Its function, ports,
registers, clocks, modes and targets are those of release 1.1, drop count clear included, and its top module
is still ``lamprey``, so that its views replace release 1.1's at the chip. Two things change: the window
buffer's memory and the top's outline. The partition is release 1.0's ``quadrant``, reused as built, with the
same GDS, LEF, Liberty and netlist.

Window buffer
~~~~~~~~~~~~~

The window buffer is built of two ``fakeram_256x64`` macros, one for each 64-bit half of the 128-bit word,
in a wrapper ``sram_256x128_halves`` with the ports of ``sram_256x128``. Both halves take the same clock,
address, chip enable and write enable, and the same BIST port select; the wrapper's BIST read check compares
the joined 128-bit read data, so a missed read in either half sets the window buffer's ``bist_fail``. The
bench plants its stuck cell in every memory whose path holds ``u_window_buffer``, so in both halves at once,
and cannot show a miss of one half alone. The BIST netlist simulation plants one bit in each SRAM of the
final netlist in turn, each half on its own, and is the check of that. The
change is a patch on release 1.1's RTL, applied to a copy, so that the released RTL and release 1.1's
patches stay as they are. The top then has five 256x64 SRAMs and the level 25: four quadrants of five, and
five at the top. In both power configurations each half counts at the requirements' estimate for a 256x64
macro, 1.2 mW fully active and 0.05 mW in shift.

Outline
~~~~~~~

Every top macro is now 16.72 x 42 um. The strip holds them upright in one row. With the 6 um that release
1.0 leaves between the macros and each row of quadrants, it would be 42 + 2 x 6 = 54 um high, 25 steps of
the 2.16 um grid that the floorplan snaps to. That strip was laid out first, and global routing left 113
gcell edges one to three tracks over capacity, in the band under map buffer 1 and on M6 over it, where the
gather's wires cross to the middle of the strip. One more step of the grid, 7.08 um on each side of the
macro row, gives a strip of 56.16 um, and there global routing left one edge one track over, against two in
release 1.0. The die is then 217.512 um wide (two quadrants and a 9.72 um channel, unchanged) and 2 x 108 +
56.16 = 272.16 um high: 59,198 um2, against release 1.0's 68,125 um2 and the limit of 60,000 um2.

The strip must hold the top's cells. Release 1.0's top synthesized to 2,579 um2 of standard cells, and its
routed database holds 3,406 um2, taps, scan flops, clock trees, repair and hold buffers included (32% more).
The derivative's logic is the same but for the address and enable fan-out to a second macro, so the plan
takes the same 3,406 um2. The strip is 217.512 x 56.16 = 12,215 um2, of which the five macros cover
3,511 um2, and the channels between quadrants hold no rows (9.72 um is below the narrowest row that gets a
tap). The top's cells then fill 39% of the strip outside the macros, against about a fifth in release 1.0,
and about half once the 2.16 um placement halos around the macros are taken out as well. That leaves room
to route:

- All the top's horizontal wiring crosses the strip on M2, M4 and M6, since the quadrants block M1 to M6.
  The 7.08 um bands above and below the macro row keep M2 and M4 tracks along the whole strip, and M6 runs
  over the macros. The 128-bit buses stay local: the gather's write data and the map buffers' read data sit
  in the gather channel between the two map buffers, and the window buffer's write and read data in the
  channel between its two halves.
- The dispatcher's four 32-bit lane buses run from the west edge to the lane zone, and the quadrant pins
  that they and the gather reach lie on the quadrants' strip-facing edges, above and below the bands.
- The north quadrants' pins over a macro reach the strip through the band between the macro and the
  quadrant, as in release 1.0.

The macros are placed from the data flow. The map buffers stand at the west as a facing pair around the
gather channel (pins east and west), between the lanes and the middle of the strip, where the gather
requests the quadrants' maps. The saliency map stands back to back with the window buffer's first half, and
the two window-buffer halves face each other across the assembly and stream channel, toward the stream at
the east edge. The lanes enter on the west edge; the stream and register port leave on the east edge.
Only R0, R180, MX and MY are used, since the kit's fins and gates run one way over the whole die.

Supply and drop
~~~~~~~~~~~~~~~

The grid is release 1.0's: rails, M5 and M6 straps in the strip, M7 straps over the die, an M8 and M9 mesh,
and bumps at a 50 um pitch in a checkerboard. Over 217.5 x 272.2 um the bump grid has four columns and five
rows, 20 bumps (10 of each rail) against 24 in release 1.0. Release 1.0's top dropped 0.96% in the burst and
0.27% in shift. The derivative draws nearly the same current (two 256x64 halves count 2.4 mW where the
256x128 counted 2.0 mW) through a sixth fewer bumps, so the drop should rise by about a fifth, to about
1.2%, against the top's share of 2.0%. The sign-off's drop at both workloads decides.

Timing
~~~~~~

Release 1.0's worst setup path ran from ``m_axis_tready`` to the window buffer's address. The address and
chip enable now load two macros. The halves stand side by side, so the extra wire is about 20 um, and the
repair may buffer the fan-out. Hold into the macros' address and data pins is repaired to the level's
10 ps margin as before.

Port budgets count from the register whose clock arrives nearest the mean. At the top alone that is one of
the top's own registers, but in the flat timing across the hierarchy it can be a partition register, and on
this outline it is one in ``u_quadrant1`` whose clock arrives 23 ps earlier at FF. A hold path from
``m_axis_tready`` that meets the top's margin then misses in the flat reading, as on the first layout
(-7.1 ps). Port hold must close from both references, so the ECO stage repairs the hold of that input as if
its budget started 15 ps earlier, and then times it as specified again. With the 10 ps margin, a path that
the repair leaves at the margin keeps 2 ps in a flat reading whose reference is 23 ps earlier. A larger
allowance costs setup on the same input, whose worst path runs into the window buffer's address. The targets are release 1.1's: setup at SS with OCV and hold at FF in every mode,
the port budgets, SLVT at most 32%, the four top chains within 10% of each other, and throughput.

Speed grade: 1.1 GHz
--------------------

Release 1.3 is a faster grade of the compact top. Its function, ports, registers, outline, SRAMs and targets
are release 1.2's, and its core clock is 0.909 ns (1.1 GHz): ``clk_core`` at the top in every mode whose
constraints define it, and the partition's ``clk`` in func and bist. ``clk_sensor`` stays at 4 ns,
``clk_reg`` at 10 ns and the partition's capture and shift clock at 4 ns, and every port budget,
uncertainty and derate is the specification's. Both levels are laid out anew as ``quadrant_1100`` and
``lamprey_1100``, whose modules are still ``quadrant`` and ``lamprey``, so that the views drop in. The RTL
is release 1.2's with a patch of the grade's own, applied to a copy.

Stream output stage
~~~~~~~~~~~~~~~~~~~

At 1.0 GHz the top's worst path ran from ``m_axis_tready`` through the read-address select into the window
buffer. With 450 ps of the 909 ps outside the block it would close only with repair on both sides of the
SRAM's address hold buffers, so the grade registers the ready. The window buffer's read address and read
enable come from registered state only. Three places hold beats: the output register, which drives
``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tuser`` directly, a skid register, and the beat held on the
window buffer's read data, which the SRAM keeps until its next read and an assembly write leaves alone. A
read is issued only when the output and skid registers are not both full, so the held beat is always taken
into the stage in the cycle whose edge the next read would overwrite, whatever ``m_axis_tready`` does.
``m_axis_tready`` drives only the stage's load enables and valid flags, and the slot bookkeeping that it
drove before. Each entry carries its ``tlast``, ``tuser``, first-beat flag and slot, decoded from the read
address when the read is issued.

The beat timing is release 1.2's. With the stage empty, beat 0 of a window is valid two cycles after its
slot is full. With ``m_axis_tready`` high a beat leaves in every cycle but those whose read an assembly
write holds back, since the write takes the window buffer first. Every address is read once, where release
1.2 repeated the read in every cycle of a stall.

The stream resets from the core reset synchronizer itself rather than from the top's registered reset, so
that ``m_axis_tvalid`` falls one core edge earlier at a reset. The locked bench asks for that at the second
edge, and release 1.2's stream, one edge later, fails it at 0.909 ns, where one of the bench's core resets
falls while a window streams.

Partition
~~~~~~~~~

The partition keeps its released outline, 103.896 x 108.0 um. Its synthesis at 0.909 ns gave 16,134 cells
against 15,836 at 1.0 ns, and placement left +58.8 ps of setup at SS, within 5% of the period, so no RTL
path of the partition changed and no forwarding compare or credit loop moved. The top keeps 300 ps of a
boundary path in func and bist, as at 1.0 GHz, since its side runs across the strip, and the partition's
share shrinks from 700 to 609 ps.

Test modes
~~~~~~~~~~

The phases are counted from ``clk_core``, so with the core clock at 0.909 ns in capture and shift, as the
grade's limits have it, each phase pulses every 3.636 ns and the phases are 0.909 ns apart. Every margin
between phases, for setup and for hold, is a whole number of core cycles, so test paths that close there
also close on a tester's 1.0 ns core clock, which gives the specification's 250 MHz phases 1 ns apart. The
top's shift power is taken at the faster clock, with each partition at its own 4 ns shift power scaled to
the 3.636 ns of its phase.

Crossings
~~~~~~~~~

Every crossing bound of one core period is 0.909 ns. The drop count clear keeps its argument with more
margin, because the next register access is paced by the 100 MHz port: the cleared count has crossed
at least 20 ns, 22 of the grade's core cycles, before that access.

Timing
~~~~~~

At the top's placement with release 1.2's RTL at 0.909 ns the worst setup path came from ``scan_en`` into
the partition's view, and after routing the ready path into the window buffer's address kept +15.0 ps in
the layout's own reading. With the output stage, the worst layout path runs from the register file's
tracker gain into the tracker's movement sum. At the grade's period the layout's scan stitching put a lane
register at the head of every top chain, and the ``scan_in`` ports' functional budget then overran the
core-to-sensor crossing bound in flat timing by 16 ps; the grade's top keeps lane and register-port
registers off chain heads.

The port budgets' reference register differs between the top's own reading and the flat one, as in
release 1.2, and the ready input's hold has to close from both. The gap is read on the grade's own layout:
the flat reading's reference in ``u_quadrant1`` is 8.4 ps earlier at FF than the top's, which is under the
10 ps hold margin, so a ready path repaired to the margin keeps its hold in the flat reading and the grade
takes no allowance.

Supply
~~~~~~

The SRAM estimates scale with the clock at the same energy per access: 2.2 mW for a 256x128, 1.32 mW for
a 256x64 and 0.99 mW for the 128x64 at full activity, and 0.05 mW each in shift. With about 10% more power
the drops should rise to about 0.25% in the partition and 1.15% at the top, inside the 0.4% and 2.0%
shares, on release 1.2's grid and bumps.

Spare cells: a base for metal-only changes
------------------------------------------

Release 1.4 is the 1.1 GHz grade laid out again with groups of spare cells at both levels, so that a later
fix of a few gates and registers can be made in the metal layers alone. The levels are ``quadrant_spare``
and ``lamprey_spare``, whose modules are still ``quadrant`` and ``lamprey``, and their sign-off
configurations are ``quadrant-spare`` and ``lamprey-spare``. The grade's outlines, pins, SRAMs and grid are
unchanged, and its limits apply. The RTL is the grade's copy with the mends listed under Mends below, and
the constraints are the grade's with the timing of ``scan_en`` listed there. The layout flow adds the
spares, and no RTL holds them.

Spare group
~~~~~~~~~~~

A group is 12 cells in one run of a row, enough for a small fix of a register and a few gates. Its flops are
the design's own flop, since 3,486 of the partition's 3,524 flops are ``SDFHx1`` cells of the RVT flavour.
Its gates are RVT (suffix ``_R``) at the drive of most of the design's logic, whose most used cells in the
partition are ``INVx1_R``, ``AO32x1_R``, ``BUFx2_R`` and ``AO21x1_R``.

======================= ====== ======================== ====== =============================================
cell                    number instances                inputs function
======================= ====== ======================== ====== =============================================
``TIELOx1_ASAP7_75t_R`` 1      ``spare_gNN_tie``        0      ``L`` low, drives the group's inputs
``SDFHx1_ASAP7_75t_R``  2      ``spare_gNN_flop_K``     4      scan flop, ``QN`` the inverse of ``D``, or
                                                               of ``SI`` when ``SE`` is high
``INVx1_ASAP7_75t_R``   2      ``spare_gNN_inv_K``      1      ``Y = !A``
``NAND2x1_ASAP7_75t_R`` 1      ``spare_gNN_nand2_0``    2      ``Y = !(A & B)``
``NOR2x1_ASAP7_75t_R``  1      ``spare_gNN_nor2_0``     2      ``Y = !(A | B)``
``AO21x1_ASAP7_75t_R``  1      ``spare_gNN_ao21_0``     3      AND-OR, ``Y = (A1 & A2) | B``
``OA21x2_ASAP7_75t_R``  1      ``spare_gNN_oa21_0``     3      OR-AND, ``Y = (A1 | A2) & B``
``XOR2x2_ASAP7_75t_R``  1      ``spare_gNN_xor2_0``     2      ``Y = A ^ B``
``AND2x2_ASAP7_75t_R``  1      ``spare_gNN_and2_0``     2      ``Y = A & B``
``BUFx2_ASAP7_75t_R``   1      ``spare_gNN_buf_0``      1      ``Y = A``
======================= ====== ======================== ====== =============================================

``NN`` numbers the groups of a level from 00, and ``K`` the cells of one kind in a group from 0. The cells
are 5.72 um wide together. With one empty site at each end a group takes a run of 5.83 um in a row 0.27 um
high, and it holds 1.55 um2 of cells.

The kit has no two-input multiplexer cell, so no group has one. A fix that needs a select builds it from the
inverter, the AND2 and the AO21. The spare flop is a scan flop, so its own scan multiplexer serves when a fix
stitches it into a chain.

Ties and outputs
~~~~~~~~~~~~~~~~

The group's tie drives the net ``spare_gNN_low``, which takes every input of the group, the flops' ``CLK``,
``D``, ``SE`` and ``SI`` included. That is 25 inputs, four on each flop, three on each of the AO21 and OA21,
two on each two-input gate and one on each inverter and the buffer. Outputs are left unconnected.

A clock held low never gives a rising edge, so the spare flops never switch. With ``D`` and ``SI`` low their
state after power-up is unknown, but they drive nothing.

Placement
~~~~~~~~~

The groups are placed by query in the stage that stitches the scan chains. That stage runs after global
placement, so the chains are stitched first and the spares stay off them, and the placement that follows
works around the groups. A free run of a row holds no tap, end cap, macro or macro halo. Rows exist only in
the standard-cell regions, because the rows are cut around the macros. Three passes place the groups.

#. Grid. A grid over the core has columns of equal width and lines of equal height, none larger than the
   pitch, and a candidate at the centre of each grid cell. A candidate is kept where a free run of a row
   lies within the search distance of it, and its group takes the nearest such run.
#. Reach. Every register must lie within the reach of a group's centre. The registers are taken in turn,
   and a group is added at each one that is not, so that the group serves the registers around it as well.
#. Dense. The registers where fixes are likeliest must lie within a closer reach, and groups are added at
   them in the same way.

================================== ======================================== ================================
setting                            partition                                top
================================== ======================================== ================================
grid pitch                         34 um                                    38 um
farthest point from a grid centre  at most 24.0 um                          at most 26.9 um
search distance for a free run     8 um                                     8 um
reach of every register            25 um                                    25 um
closer reach                       12 um                                    18 um
registers in the closer reach      ``u_queue``, ``u_issue``,                the lane FIFOs, the register
                                   ``u_pipeline``, ``u_readout`` and the    file and the register port
                                   partition's own ``event_*``, ``win_*``
                                   and ``window_*`` registers
================================== ======================================== ================================

A square grid of pitch p leaves every point within p / sqrt(2) of a grid centre. In the partition 34 um
gives 24.0 um, inside the 25 um reach, so the grid alone would cover the core, and the reach pass mends the
places where a candidate fell on a macro or its run lay away from it. At the top 38 um gives 26.9 um. The
top's standard-cell regions are the channels and strips between the partitions and the SRAMs, where most
grid points fall on a macro, so the reach pass mends the few registers left and the total stays near 1% of
the top's cells.

The passes, not a set number, decide how many groups a level gets, and the pitches are chosen so that the
spares stay near 1% of the level's cells. In the grade the partition has 18,822 placed cells and the top
20,625, so 1% is 188 and 206 cells, about 16 and 17 groups of 12. The stage lists every spare with its cell
and position in the level's spare list (``reports/spares.txt``).

Keeping the spares
~~~~~~~~~~~~~~~~~~

The spares are placed FIRM, so no placer or legalizer moves them. They are also dont-touch, so no repair,
resizing or buffer removal takes them. The combinational spares and the ties are dont-touch from placement
on, and the flops once the clock tree is built, because the tree builder stops on a dont-touch flop. The tie
nets are dont-touch, so no repair buffers them.

Scan
~~~~

The spare flops are the only scan flops on no chain. The floorplan check and the level figures leave them
out of the scan-flop count and report them apart.

A fix that takes a spare flop connects its ``CLK`` to the nearest leaf net of the clock tree and its ``SE``
to the scan enable, and stitches its ``SI`` and ``QN`` into the nearest chain between two neighbouring
flops, all in metal. One flop more keeps every chain within the 10% balance. The partition's chains hold 440
and 441 flops, and one of them may grow to about 484, the shortest plus 10%, with the spread still within
10%. The top's own chains hold 1,270 and 1,271 flops, and one may grow to about 1,397.

Each SDFH inverts the chain, since only its ``QN`` output exists, and the scan pattern generator takes the
inversions from the chain list. A fix that adds a flop to a chain therefore updates the level's chain list
(``reports/chains.txt``) as well.

Cell counts and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure that is compared with the specification's cell estimates counts the design's cells without the
spares, and the spares are given apart. Utilization in the partition's fixed outline counts them, because
they occupy rows, and must stay in the band of 56 +- 3%. Release 1.3 filled 58.1% of the area outside the
macros. Sixteen groups add about 25 um2, half a point of the 4,873 um2 of core outside the macros (10,772 -
5,899 um2), which gives about 58.6%, inside the band. With the mends release 1.4 fills 58.8%.

Budget
~~~~~~

The spares add about 1% of cell area and their leakage, and they never switch, so timing, power and drop
stay near release 1.3's. Every release 1.3 target applies at both levels.

Base layers
~~~~~~~~~~~

The base layers are every GDS layer below the first via that the router uses. They are the front end, the
middle of line and the cells' own first metal (M1). The router routes on M2 and above and reaches the pins
through V1, so a metal-only change may touch V1 and everything above it, and nothing below.

Metal-only ECO stage
~~~~~~~~~~~~~~~~~~~~

The metal-only ECO stage works on the routed database. It takes a netlist change expressed on spare
instances and existing nets and builds it from spare cells only. No instance is added, removed, moved or
resized, and the fill and tap cells stay. The spare inputs that the change uses are moved off their tie.
Only the changed nets are routed again, by an incremental global route, the removal of the changed nets'
wires and a detailed route, and extraction and timing at SS and FF follow.

A check then compares the base layers of the GDS before and after the change, layer by layer, and fails on
any difference.

Coupling
~~~~~~~~

Before the base is frozen, each level gets a coupling screen from the layout tool's extracted coupling
capacitances. After the freeze a net that couples too strongly can be mended in metal only, so the screen
looks for such nets while a fix can still move or resize cells. The screen's threshold and switching factors
are derived in the subsection that follows.

Coupling screen
~~~~~~~~~~~~~~~

A coupling capacitor draws charge in proportion to the change of voltage across it. With a quiet neighbour
that change is the victim's own swing, and sign-off counts the capacitor at its extracted value (factor 1).
A neighbour that switches the opposite way at the same time with the same slope doubles the change, so the
capacitor loads the victim as twice its value (factor 2). One that switches the same way leaves no change
across the capacitor and adds no load (factor 0). The screen times every late path, which is the data of a
setup check and the capture clock of a hold check, at factor 2, and every early path at factor 0, one reading
at each corner (setup at SS, hold at FF). A check therefore never gains from the coupling of its own clock.
The bound holds for neighbours no faster than the victim. A faster neighbour can take the factor above 2 or
below 0, which the screen does not cover.

A net's coupling share is its coupling capacitance over the capacitance of its extracted wire, pins left
out, so the share is never understated. The threshold is 0.5. If a net held at a rail by its driver sees
all its neighbours switch together, it moves by at most the share times the supply, whatever its driver and
length. Up to 0.5 that glitch stays below half the supply, the switching point of a balanced static gate,
and the gates that follow do not pass it on. Above 0.5 the bound no longer clears the net, and its load at
factor 2 is more than three times its load at factor 0.

The screen is judged on the nets over the threshold. They are timed at factors 2 and 0 and every other net
at factor 1, and a level passes when no setup or hold slack of that reading is negative in any mode. A miss
there is a need for a fix in the layout (spacing, shielding, the router's noise cure, or a repair sized
for the coupling) on the paths that it names. The reading with every net at factors 2 and 0 takes every
neighbour of every net at its worst moment at once. It is reported as a bound and not judged, because no
design of this density meets it (release 1.3's partition reads -30.7 ps of setup there). Nets over the
threshold are listed with their capacitances, their largest neighbour and the slacks through them.
The screen does not analyse glitches, and it does not screen the nets that a later metal-only fix adds.

Mends
~~~~~

Release 1.4 mends four defects of the grade's RTL, by a patch of its own on the copy of the grade's RTL,
and times the change of ``scan_en`` between shift and capture. The rules in the table hold from release
1.4, and the sections named in it state them. Releases 1.0 to 1.3 keep the defects, which the README
lists.

=================== ================================================ ====================================
item                rule                                             bench test
=================== ================================================ ====================================
credit loop         the credit count takes ``evt_credit`` through    ``lamprey_defects_tb`` test
                    its adder, a loop of four cycles (Lane FIFOs     ``rate``, and the rate check of
                    and dispatcher, Throughput)                      each top level
read data over a    the register file's read data has no reset       ``lamprey_defects_tb`` test
core reset          (Register port)                                  ``read_reset``
pooled map across   a silent pass once bit 14 of the epoch has       ``quadrant_wrap_tb`` tests ``wrap`` and ``schedule``
the epoch wrap      changed twice since the last pass began
                    (Pooled-map pipeline and export, Epoch wrap)
lane words at a     the writers close at the first ``clk_sensor``    ``lamprey_defects_tb`` test
core reset          edge after ``rst_core_n`` falls and stay closed  ``lane_reset`` and ``lane_reset_short``
                    until the core's ready flag has fallen (Lane
                    FIFOs and dispatcher, Resets)
``scan_en`` between changed 2.95 to 3.15 core periods after the      none; sign-off timing of the capture
shift and capture   ``scan_clk`` edge, timed in capture (Test)       mode at both levels
=================== ================================================ ====================================

Release 1.5 mends a fifth defect, by a second patch on the spare levels' RTL copy, as a metal-only change of
release 1.4's routed top. The partition is release 1.4's. Release 1.4 keeps the defect, which the README
lists.

=================== ================================================ ====================================
item                rule                                             bench test
=================== ================================================ ====================================
lane writers'       the core holds its ready flag low while it sees  ``lane_reopen_tb`` tests ``pulse``
reopening after a   a writer's lost-core flag, so the writer         and ``long``, core resets swept over
core reset          reopens by handshake at any clock ratio (Lane    the phase of ``clk_sensor`` at 4 and
                    FIFOs and dispatcher, Resets)                    6 ns
=================== ================================================ ====================================

Release 1.5 change
~~~~~~~~~~~~~~~~~~

Each lane FIFO takes three cells of the spare group nearest its core ready register. Two spare flops form the
lost-core flag's synchronizer on that register's clock leaf and scan enable, and are stitched into its chain
just ahead of it. The group's AND2 combines the inverted live flag with the synchronizer's inverted output,
and takes the place of the inverted live flag at the two inputs of the settle logic. The read side keeps the
live flag itself.

====== ===== ============================== ======================================
lane   group core ready register's leaf     chain slot, after
====== ===== ============================== ======================================
0      g06   ``clknet_leaf_64__06172_``     ``u_lane_fifo0.write_gray[3]``
1      g02   ``clknet_leaf_76__06172_``     ``u_frame.u_saliency.word_data[56]``
2      g18   ``clknet_leaf_67__06172_``     ``u_lane_fifo2.u_sync_live.stage2``
3      g01   ``clknet_leaf_66__06172_``     ``u_lane_fifo3.settle_count[1]``
====== ===== ============================== ======================================

The change uses 12 of the top's 240 spare cells and adds eight flops to the chains, which then hold 1,272
to 1,275 flops. No cell is added, removed, moved or resized, and only nets of the change are routed again.
