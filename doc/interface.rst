Interface
=========

Lamprey-SAT is seen from outside through four sensor lanes, one AXI4-Stream master, one register port and
the test pins. The partition `quadrant` is seen by the top through the ports listed after them. Timing
budgets and clock relations are in the specification, section Clocking. All ports are active high unless
the name ends in ``_n``.

Top ports
---------

================== ====== ======= =============== =====================================================
port               dir    width   clock           meaning
================== ====== ======= =============== =====================================================
``clk_core``       in     1                       core clock, 1.0 GHz
``clk_sensor``     in     1                       sensor lane clock, 250 MHz
``clk_reg``        in     1                       register port clock, 100 MHz
``rst_core_n``     in     1       async           core reset, asserted asynchronously
``rst_sensor_n``   in     1       async           sensor lane reset
``rst_reg_n``      in     1       async           register port reset
``laneL_valid``    in     1       ``clk_sensor``  lane L (0 to 3) carries a group event word
``laneL_data``     in     32      ``clk_sensor``  group event word of lane L
``m_axis_tvalid``  out    1       ``clk_core``    stream beat valid
``m_axis_tready``  in     1       ``clk_core``    stream beat accepted by the receiver
``m_axis_tdata``   out    128     ``clk_core``    sixteen patch pixels
``m_axis_tlast``   out    1       ``clk_core``    last beat of a window
``m_axis_tuser``   out    1       ``clk_core``    first beat of window 0 of a frame
``reg_req``        in     1       ``clk_reg``     register request, held until ``reg_ack``
``reg_write``      in     1       ``clk_reg``     1 for a write, 0 for a read
``reg_addr``       in     8       ``clk_reg``     word address
``reg_wdata``      in     32      ``clk_reg``     write data
``reg_ack``        out    1       ``clk_reg``     request done, held until ``reg_req`` falls
``reg_rdata``      out    32      ``clk_reg``     read data, valid while ``reg_ack`` is high
``test_mode``      in     1       static          scan test mode
``scan_en``        in     1       ``phase0_clk``  shift enable
``scan_in``        in     36      ``phase0_clk``  scan chain inputs
``scan_out``       out    36      ``phase0_clk``  scan chain outputs
``scan_clk``       out    1       ``phase0_clk``  phase 0 shift clock forwarded to the tester
``mbist_mode``     in     1       static          SRAMs belong to the BIST controllers
``mbist_start``    in     1       async           BIST start, synchronized on ``clk_core``
``mbist_done``     out    1       ``clk_core``    every BIST controller has finished
``mbist_fail``     out    1       ``clk_core``    some BIST controller found a fault
================== ====== ======= =============== =====================================================

``scan_clk`` carries ``phase0_clk`` in test mode and is held low otherwise. The tester drives
``scan_in`` and ``scan_en`` and samples ``scan_out`` against its rising edge, because the phase of the
divided shift clock against ``clk_core`` depends on when the core reset was released.

Quadrant ports
--------------

Every quadrant input goes straight to a register, and every output comes straight from a register.
The top drives the inputs from registers and takes every output into a register in the cycle it arrives.
In release 1.4 ``evt_credit`` also reaches the register of the dispatcher's credit count directly,
through its adder.

===================== ====== ======= ==========================================================
port                  dir    width   meaning
===================== ====== ======= ==========================================================
``clk``               in     1       quadrant clock (``clk_core`` or ``phaseq_clk``)
``rst_n``             in     1       synchronous reset, active low
``evt_valid``         in     1       an event is sent, one credit is consumed
``evt_data``          in     27      local event: row [26:20], group [19:16], polarity pairs [15:0]
``evt_credit``        out    1       one input queue entry has been freed
``time_stamp``        in     7       current timestamp in ticks
``time_epoch``        in     16      current half-life epoch
``cfg_filter_window`` in     6       coincidence window in ticks
``cfg_decay_shift``   in     3       patch decay, half-life of ``2**k`` ticks
``map_req``           in     1       start an export of the pooled map (one-cycle pulse)
``map_valid``         out    1       an export word is sent
``map_data``          out    32      two decayed cell counts, even cell in [15:0]
``win_req``           in     1       start a window readout (one-cycle pulse)
``win_row``           in     7       first local row of the readout
``win_rows``          in     6       number of rows, 1 to 32
``win_word``          in     3       first local word (16 columns) of the readout
``win_words``         in     2       number of words a row, 2 for two, any other value for one
``win_valid``         out    1       a patch word is sent
``win_data``          out    128     sixteen patch pixels, column ``16*word + j`` in [8j+7:8j]
``mbist_mode``        in     1       SRAMs belong to the BIST controller
``mbist_start``       in     1       BIST start (one-cycle pulse)
``mbist_done``        out    1       the BIST controller has finished
``mbist_fail``        out    1       the BIST controller found a fault
``test_mode``         in     1       scan test mode
``scan_en``           in     1       shift enable
``scan_in``           in     8       chain inputs
``scan_out``          out    8       chain outputs
===================== ====== ======= ==========================================================

Sensor lanes
------------

A lane word is taken in every ``clk_sensor`` cycle where ``laneL_valid`` is high. There is no
backpressure. A word that finds the lane FIFO full is dropped and counted, and so is every word sampled
while the core is in reset, until the lanes see its release (section Requests that meet). Words in a FIFO
when a core reset begins are flushed and not counted. The word format is in the specification, section
Group event word.

Stream
------

``m_axis_*`` follows AXI4-Stream. A beat is accepted in a cycle where ``m_axis_tvalid`` and
``m_axis_tready`` are both high. Once ``m_axis_tvalid`` is high it stays high, with the same data, until
the beat is accepted. A packet is one window of 64 beats. Byte ``b`` of ``m_axis_tdata`` is the patch pixel
of column ``b`` of the window's row ``r`` half ``c`` for beat ``2r + c``, so column ``16c + b`` of the
window. ``m_axis_tlast`` is high on beat 63 and ``m_axis_tuser`` on beat 0 of window 0. The receiver may
hold ``m_axis_tready`` low for any time.

With the output stage empty, ``m_axis_tvalid`` rises with beat 0 of a window two ``clk_core`` cycles after
the first cycle in which the window's slot in the window buffer is full. An assembly write takes the window
buffer before the stream, so with ``m_axis_tready`` held high a packet's 64 beats leave in consecutive
cycles but for one cycle for each word written meanwhile into another window's slot, at most 192 (window 0
of a frame can take 256 cycles). A core reset ends the current packet without ``m_axis_tlast``, and the
first packet after the reset is window 0 from its beat 0.

On the 1.1 GHz grade every ``m_axis_*`` output comes straight from a register of an output stage that
holds two beats, and ``m_axis_tready`` drives only that stage's load enables, so the receiver sees no
combinational path from ``m_axis_tready``. The first beat's latency and the beat timing are those above.
The grade's stream resets from the core reset synchronizer itself, so ``m_axis_tvalid`` is low from the
first ``clk_core`` rising edge after ``rst_core_n`` falls, where releases 1.0 to 1.2 take one edge more.
At power-up the clock gates open only at the first ``clk_core`` edge of the reset, so there every release
takes one edge more.

Register port
-------------

A request is a rising ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` held stable until
``reg_ack`` rises. Outside a core reset and the SRAM clear that follows it, ``reg_ack`` rises at the third
``clk_reg`` edge after the one that takes the request. ``reg_ack`` then stays high, with ``reg_rdata``
valid for a read, until ``reg_req`` falls, and falls within 4 ``clk_reg`` cycles after it. For a write
``reg_rdata`` has no meaning (in release 1.4 it is unknown in a four-state simulation until the first read
after power-up). The next request may rise once ``reg_ack`` is low. An unmapped address reads 0 and ignores
writes. The port reacts to the level of ``reg_req``, so a request still high when a register reset ends is
served again.

======== ================= ====== ========== ==============================================================
address  name              access reset      meaning
======== ================= ====== ========== ==============================================================
0x00     ``ID``            R      0x4C530001 identification
0x01     ``TICK_PERIOD``   RW     99999      [19:0] cycles a tick minus 1, values under 255 act as 255
0x02     ``HALF_LIFE``     RW     99         [15:0] ticks an epoch minus 1
0x03     ``FILTER_WINDOW`` RW     8          [5:0] coincidence window in ticks
0x04     ``DECAY_SHIFT``   RW     3          [2:0] patch half-life of ``2**k`` ticks
0x05     ``SAL_THRESHOLD`` RW     16         [15:0] least saliency of a winner
0x06     ``GAIN``          RW     8          [4:0] tracker gain in sixteenths, values over 16 act as 16
0x08     ``DROP_COUNT_0``  WC     0          [15:0] words dropped on lane 0 since the later of the last write
                                             to this address and the last sensor reset, saturating at 0xFFFF
0x09     ``DROP_COUNT_1``  WC     0          the same for lane 1
0x0A     ``DROP_COUNT_2``  WC     0          the same for lane 2
0x0B     ``DROP_COUNT_3``  WC     0          the same for lane 3
0x0C     ``FRAME_COUNT``   R      0          [31:0] frames whose four packets have been sent
0x0D     ``BIST_STATUS``   R      0          [0] done, [1] fail, [6:2] fail of top and quadrants 0 to 3
0x10     ``WIN_POS_0``     R      0x0000     [7:0] row, [15:8] column of window 0's origin in pixels
0x11     ``WIN_POS_1``     R      0xE000     the same for window 1
0x12     ``WIN_POS_2``     R      0x00E0     the same for window 2
0x13     ``WIN_POS_3``     R      0xE0E0     the same for window 3
======== ================= ====== ========== ==============================================================

Bits outside a register's field read 0. An RW field reads back as written, ``TICK_PERIOD`` under 255 and
``GAIN`` over 16 included. Access R ignores writes.

Tick, half-life, filter window and decay are counted in ``clk_core`` cycles and ticks. On the 1.1 GHz grade
a tick of the same length in ns takes a ``TICK_PERIOD`` 10% higher than at 1.0 GHz.

Access WC means that a read has no effect and a write of any data clears the register. The clear is new in
release 1.1; in release 1.0 these four addresses ignore writes. A count is kept on the lane's ``clk_sensor``
side and read in the core domain through a synchronizer. A read includes every word dropped at least 4
``clk_core`` cycles before its access and none dropped after it. The clear reaches the sensor side 2 to 4
``clk_sensor`` cycles after the write's access: words dropped before then are cleared, and words dropped from
then on are counted. Only the core sees the register port's accesses, so these figures are in core cycles
after the access, which follows the rise of ``reg_req`` by two or three ``clk_core`` cycles once the request
has crossed.

Requests that meet
------------------

=========================================== ================================================================
case                                        outcome
=========================================== ================================================================
two events on one time-surface word in       both applied in arrival order; the second filters against the
successive cycles                            first's pixels and its ``now``
two events on one pooled cell                both counts added in arrival order
event and readout on one bank                readout first; the event waits; a readout word holds every
                                             event issued before its read, a later one may or may not be in
event and scrub on one word                  the event always survives; the scrub rewrite is cancelled and
                                             retried
event and export on the regfile              events first for 256 cycles, then the export takes one slot in
                                             eight; an export word holds every event whose pooled-map update
                                             read the regfile before the export's read
register write while traffic runs            events issued after the write reaches the core use the new value,
                                             those in flight may use either
``SAL_THRESHOLD`` or ``GAIN`` written while  each comparison and each axis's step uses the value of its own
a frame's picks or tracker update run        cycle, so that frame can use both values. It can then pick a
                                             winner that neither value alone picks, or move a window on one
                                             axis with the old gain and on the other with the new
BIST started during traffic                  ``mbist_start`` does nothing while ``mbist_mode`` is 0;
                                             ``mbist_mode`` may change only in core reset
window readout while the stream is stalled   assembly of window ``k`` waits until window ``k``'s previous
                                             packet is fully accepted; other windows go on
lane word in the first cycle after a sensor  ignored for the first three ``clk_sensor`` cycles after
reset                                        release, accepted from the fourth
register request in the first cycle after    served normally, after the synchronizer's two cycles
a register reset
lane word after a core reset                 dropped and counted from the word sampled at the first
                                             ``clk_sensor`` edge after ``rst_core_n`` falls until the lanes
                                             see the release, for a reset of any length. When the pin falls
                                             within the setup and hold window of a ``clk_sensor`` edge, the
                                             word sampled at that edge may be flushed instead. The lanes
                                             reopen by a handshake with the core. Their lost-core flag falls
                                             at the third ``clk_sensor`` edge after ``rst_core_n`` rises, or
                                             at the fourth after some resets shorter than two ``clk_core``
                                             cycles. The core raises its ready flag at the sixth
                                             ``clk_core`` edge after that, and the first word taken is the
                                             one sampled at the third ``clk_sensor`` edge after that
                                             ``clk_core`` edge, 6 to 9 ``clk_sensor`` cycles after
                                             ``rst_core_n`` rises. Each synchronizer that misses its first
                                             edge adds one edge of its own clock. Later words wait in the
                                             FIFO until the SRAM clear ends, then are dispatched, and are
                                             dropped and counted only when the FIFO is full
register request during a core reset         acknowledged after the core's SRAM clear ends
register request in flight when a core       done once if the port has taken the core's done level (up to
reset begins                                 one ``clk_reg`` cycle after the access), else served again after
                                             the SRAM clear and acknowledged then. A read returns the
                                             register's value at its access in the first case and after the
                                             clear in the second. A setting written in the first case is
                                             then returned to its reset value by the reset
stream after a core reset                    ``m_axis_tvalid`` low until the first frame's window 0 is
                                             assembled
clear of a drop count and a drop on that     order free within a window: a word dropped in the 4
lane in the same cycle                       ``clk_sensor`` cycles after the write's access may be cleared
                                             or counted; every later one is counted, every earlier one
                                             cleared. A drop in the sensor cycle that applies the clear is
                                             counted after it
clear of a saturated drop count              the count restarts from 0 and counts again up to 0xFFFF
clear and read of one drop count in          the read returns the words dropped since the clear took effect,
successive requests                          since the new count has crossed to the core 18 ``clk_core``
                                             cycles after the write's access and the next access comes at
                                             least 38 later
clear of a drop count during a sensor        the count reads 0 while the reset lasts and counts from the
reset, or in the first cycle after it ends   fourth ``clk_sensor`` cycle after release, as after any sensor
                                             reset; the clear adds nothing
clear of a drop count during a core reset    the write waits and is served after the core's SRAM clear, like
                                             any register request
clear of a drop count in flight when a       performed again after the SRAM clear, and acknowledged then, if
core reset starts                            the reset came before the port had taken the core's done level
                                             (up to one ``clk_reg`` cycle after the access), so words dropped
                                             during the reset are cleared too; otherwise done once
clear of a drop count in the first cycle     served normally once the core's SRAM clear has ended
after a core reset ends
clear of a drop count during a register      done if its access reached the core before the reset; a request
reset, or in the first cycle after one       held over the reset is served again, so the clear is done twice;
                                             a clear in the first cycle after the reset is served normally,
                                             after the synchronizer's two cycles
second clear of one lane while the first is  merged with the first, so up to 6 words dropped between them may
still in its request phase                   remain counted; the register port's timing never allows it
=========================================== ================================================================

The rows on a lane word after a core reset and on a register request in flight when a core reset begins
hold from release 1.4. In releases 1.0 to 1.3 a core reset loses the words of its first ``clk_sensor``
cycles without a count, and a read done once returns 0, defects that the README lists.
