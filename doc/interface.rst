.. ==========================================================================
.. interface.rst  Ports, registers, packets and reset behaviour
.. ==========================================================================

=======================================
Llanberis-TRB interface specification
=======================================

This document gives everything that is seen at the ports of ``trb`` and of
the channel partition ``trb_channel``: the signals, the host-link packets,
the register map, the trace window, the compressed stream and what each
reset does. It is written to be verified from. Internal pipelines are
described only where their depth is visible at a port.

1. Conventions
==============

Every transfer on a valid/ready link happens on a rising edge of the link's
clock at which both ``valid`` and ``ready`` are 1. A word is 64 bits, bit 0
is the least significant. Register fields not listed read as 0 and ignore
writes. ``COMPARATORS`` (C) is the comparator count of every channel, set in
the package ``trb_pkg``; the trigger sees ``MATCHES = 4 * C`` matches,
numbered ``k * C + c`` for comparator c of channel k.

2. Top-level ports
==================

All ports are on the south edge, in the order that the specification's
floorplan section gives. The following table lists them by interface.
Inputs of a clock domain are sampled on the rising edge of that clock.

+------------------------+-----+-------+--------------+------------------------------------------+
| port                   | dir | width | clock        | function                                 |
+========================+=====+=======+==============+==========================================+
| ``probeK_clk``         | in  | 1     |              | probe clock K (K = 0 to 3), up to 1 GHz, |
|                        |     |       |              | may run slower or stop                   |
+------------------------+-----+-------+--------------+------------------------------------------+
| ``probeK_rst_n``       | in  | 1     | async        | probe domain K reset, active low         |
+------------------------+-----+-------+--------------+------------------------------------------+
| ``probeK_valid``       | in  | 1     | probeK_clk   | a frame is present on ``probeK_data``    |
+------------------------+-----+-------+--------------+------------------------------------------+
| ``probeK_data``        | in  | 128   | probeK_clk   | probe frame                              |
+------------------------+-----+-------+--------------+------------------------------------------+
| ``core_clk``           | in  | 1     |              | core clock, 1.06 GHz                     |
+------------------------+-----+-------+--------------+------------------------------------------+
| ``core_rst_n``         | in  | 1     | async        | core domain reset, active low            |
+------------------------+-----+-------+--------------+------------------------------------------+
| ``host_in_valid``      | in  | 1     | host_clk     | inbound word valid                       |
+------------------------+-----+-------+--------------+------------------------------------------+
| ``host_in_ready``      | out | 1     | host_clk     | inbound word accepted                    |
+------------------------+-----+-------+--------------+------------------------------------------+
| ``host_in_data``       | in  | 64    | host_clk     | inbound word                             |
+------------------------+-----+-------+--------------+------------------------------------------+
| ``host_out_valid``     | out | 1     | host_clk     | outbound word valid                      |
+------------------------+-----+-------+--------------+------------------------------------------+
| ``host_out_ready``     | in  | 1     | host_clk     | host takes the outbound word             |
+------------------------+-----+-------+--------------+------------------------------------------+
| ``host_out_data``      | out | 64    | host_clk     | outbound word                            |
+------------------------+-----+-------+--------------+------------------------------------------+
| ``host_clk``           | in  | 1     |              | host link clock, at most 600 MHz, may    |
|                        |     |       |              | stop                                     |
+------------------------+-----+-------+--------------+------------------------------------------+
| ``host_rst_n``         | in  | 1     | async        | host domain reset, active low            |
+------------------------+-----+-------+--------------+------------------------------------------+
| ``scan_en``            | in  | 1     | static       | scan shift enable, 0 in functional use   |
+------------------------+-----+-------+--------------+------------------------------------------+
| ``scan_in``            | in  | 10    | scan_clk     | scan chain inputs                        |
+------------------------+-----+-------+--------------+------------------------------------------+
| ``scan_out``           | out | 10    | scan_clk     | scan chain outputs                       |
+------------------------+-----+-------+--------------+------------------------------------------+

Scan chain ``2K`` runs through the core flops of channel K, chain ``2K+1``
through its probe flops, chain 8 through the top's core flops and chain 9
through its host flops. The chains are stitched after synthesis, so in the
RTL ``scan_out`` is driven low and ``scan_in`` is not read. ``scan_en`` is
read by the five regional clock gates as their test enable.

Every host link output comes from a register and every host link input
goes into one, as section 6.1 gives.

3. Channel partition ports
==========================

``trb_channel`` is hardened and placed four times (``u_channel0`` to
``u_channel3``). Every output comes from a register and every input goes
into one, clocks and ``scan_en`` aside. Its ports are listed below.

+------------------------+-----+-------+------------------------------------------------------+
| port                   | dir | width | function                                             |
+========================+=====+=======+======================================================+
| ``probe_clk``          | in  | 1     | probe clock of this channel                          |
+------------------------+-----+-------+------------------------------------------------------+
| ``probe_rst_n``        | in  | 1     | raw probe reset, synchronized inside                 |
+------------------------+-----+-------+------------------------------------------------------+
| ``probe_valid``        | in  | 1     | frame valid                                          |
+------------------------+-----+-------+------------------------------------------------------+
| ``probe_data``         | in  | 128   | frame                                                |
+------------------------+-----+-------+------------------------------------------------------+
| ``core_clk``           | in  | 1     | core clock from the channel's regional gate          |
+------------------------+-----+-------+------------------------------------------------------+
| ``core_rst``           | in  | 1     | core reset from the top's reset pipeline, active high|
+------------------------+-----+-------+------------------------------------------------------+
| ``core_busy``          | out | 1     | a FIFO reset handshake is pending on the core side   |
+------------------------+-----+-------+------------------------------------------------------+
| ``cfg_valid``          | in  | 1     | register access                                      |
+------------------------+-----+-------+------------------------------------------------------+
| ``cfg_write``          | in  | 1     | 1 write, 0 read                                      |
+------------------------+-----+-------+------------------------------------------------------+
| ``cfg_addr``           | in  | 8     | register word address                                |
+------------------------+-----+-------+------------------------------------------------------+
| ``cfg_wdata``          | in  | 64    | write data                                           |
+------------------------+-----+-------+------------------------------------------------------+
| ``cfg_rvalid``         | out | 1     | read data valid, one pulse per read                  |
+------------------------+-----+-------+------------------------------------------------------+
| ``cfg_rdata``          | out | 64    | read data                                            |
+------------------------+-----+-------+------------------------------------------------------+
| ``trig_capture``       | in  | 1     | capture enable (level)                               |
+------------------------+-----+-------+------------------------------------------------------+
| ``trig_arm``           | in  | 1     | one-cycle pulse at arm: clear counts, flush the FIFO |
+------------------------+-----+-------+------------------------------------------------------+
| ``trig_match``         | out | C     | registered comparator matches                        |
+------------------------+-----+-------+------------------------------------------------------+
| ``trig_fire``          | in  | 1     | one-cycle fire pulse                                 |
+------------------------+-----+-------+------------------------------------------------------+
| ``trig_freeze``        | in  | 1     | level, 1 from the freeze until the next arm          |
+------------------------+-----+-------+------------------------------------------------------+
| ``stream_start``       | in  | 1     | pulse: read the window from its start, clear         |
|                        |     |       | dictionaries and credits                             |
+------------------------+-----+-------+------------------------------------------------------+
| ``stream_credit``      | in  | 1     | one staging word was freed                           |
+------------------------+-----+-------+------------------------------------------------------+
| ``stream_valid``       | out | 1     | ``stream_count`` words on ``stream_data``            |
+------------------------+-----+-------+------------------------------------------------------+
| ``stream_count``       | out | 2     | 1 to 3 words                                         |
+------------------------+-----+-------+------------------------------------------------------+
| ``stream_data``        | out | 192   | word 0 in bits 63:0, word 1 in 127:64, word 2 above  |
+------------------------+-----+-------+------------------------------------------------------+
| ``stream_done``        | out | 1     | pulse after the window's last word                   |
+------------------------+-----+-------+------------------------------------------------------+
| ``stream_length``      | out | 11    | window length in frames, valid from the freeze       |
+------------------------+-----+-------+------------------------------------------------------+
| ``stream_offset``      | out | 12    | window start offset, signed, valid from the freeze   |
+------------------------+-----+-------+------------------------------------------------------+
| ``scan_en``            | in  | 1     | scan shift enable                                    |
+------------------------+-----+-------+------------------------------------------------------+
| ``scan_in``            | in  | 2     | chain 0 core flops, chain 1 probe flops              |
+------------------------+-----+-------+------------------------------------------------------+
| ``scan_out``           | out | 2     | chain outputs                                        |
+------------------------+-----+-------+------------------------------------------------------+

A channel read returns ``cfg_rvalid`` exactly four core cycles after the
cycle in which ``cfg_valid`` reaches the channel's input register.
``stream_done`` follows the last ``stream_valid`` of the window, and a window
of length 0 gives ``stream_done`` alone. Between ``stream_start`` and
``stream_done`` the channel never has more staging words outstanding than
its credits allow. Credits start at 1,024 on ``stream_start``, each word
sent takes one and each ``stream_credit`` returns one, so the top starts a
channel only when staging is empty.

4. Operation
============

4.1 Unit states
---------------

The trace unit is in one of the states below. It leaves ``IDLE`` or ``DONE``
only by an arm.

+------+-------------+------------------------------------------------------------------+
| code | state       | meaning                                                          |
+======+=============+==================================================================+
| 0    | ``IDLE``    | after core reset; nothing is captured                            |
+------+-------------+------------------------------------------------------------------+
| 1    | ``ARMED``   | enabled channels capture, the sequencer evaluates matches        |
+------+-------------+------------------------------------------------------------------+
| 2    | ``FIRED``   | the sequencer fired, the post-trigger count runs, capture goes on|
+------+-------------+------------------------------------------------------------------+
| 3    | ``READOUT`` | rings frozen, windows are compressed and sent                    |
+------+-------------+------------------------------------------------------------------+
| 4    | ``DONE``    | the host has taken the last word of the readout                  |
+------+-------------+------------------------------------------------------------------+

The arm (``CONTROL.ARM``) clears the sequencer state, its counters, every
channel's capture counts and ring write pointer, and flushes the frame FIFOs,
so no frame presented before the arm reaches a ring. Capture starts in the
core domain in the cycle after the arm and in the probe domain once the
capture enable has crossed its synchronizer (at most four probe cycles).
Frames presented before that are discarded and not counted.

4.2 Capture and loss
--------------------

A channel that is enabled captures every frame with ``probeK_valid`` at 1
from the start of capture until its capture enable falls at the freeze.
Frames are numbered from 0 at the arm in the order they were presented, and
frame n is written to ring address n mod 1,024. A frame that cannot enter
the frame FIFO while capture is enabled (the FIFO is full or in reset
hold-off) is lost and counted in ``LOST_FRAMES``. With the probe clock at
most 1.0 GHz and the core clock at 1.06 GHz, no frame is lost in normal
operation. Frames that reach the core side after the freeze are discarded
without being counted.

4.3 Trigger sequencer
---------------------

The sequencer runs while the unit is ``ARMED``. It starts in state 0 with
all four counters at 0 and evaluates one condition per core cycle, on the
match vector of that cycle. A match of comparator c in channel k is 1 when a
captured frame in that channel's compare stage satisfies

``((half ? frame[127:64] : frame[63:0]) & MASK) == (VALUE & MASK)``

For state s, the condition is ``any`` of the matches selected by
``STATE_MATCH[s]`` (``COMBINE`` = 0) or ``all`` of them (``COMBINE`` = 1).
An all-condition over an empty selection is always true, an any-condition
over an empty selection is never true. What happens next depends on the
state's counter mode, as the following table shows. ``N`` is the selected
counter and ``L`` its limit.

+------+-----------+------------------------------------------------------------------+
| mode | name      | behaviour in each cycle                                          |
+======+===========+==================================================================+
| 0    | plain     | condition true: advance                                          |
+------+-----------+------------------------------------------------------------------+
| 1    | events    | condition true: N increments; advance on the event that makes    |
|      |           | N equal to L (L of 0 or 1 advances on every event, whatever N)   |
+------+-----------+------------------------------------------------------------------+
| 2    | timeout   | condition true: advance. Otherwise N increments, and the state   |
|      |           | fails in the cycle in which N becomes equal to L                 |
+------+-----------+------------------------------------------------------------------+

Mode 3 behaves as mode 0. To advance is to move to ``NEXT`` and, when ``FIRE`` is set, to fire. To
fail is to move to ``FAIL``, which never fires. Every advance and fail,
including one into the same state, is an entry into the new state, and an
entry into a state with ``CLEAR`` set clears that state's counter in the
same cycle. Counters are 32 bits and stop at their all-ones value. The next
state, with its counter compare, is decided in one core cycle.

``CONTROL.FORCE_FIRE`` fires at once while the unit is ``ARMED``; it is
ignored in any other state.

4.4 Fire, freeze and the trigger frame
--------------------------------------

The fire sets the unit to ``FIRED`` and starts the post-trigger count. The
freeze is asserted ``POST_COUNT`` core cycles after the fire, stops every
ring's writes and sets the unit to ``READOUT``. With ``POST_COUNT`` at 0,
the loop from the registered match to the last ring write enable takes six
core cycles, equal for all channels, as the following table gives.

+------+------------------------------------------+
| edge | register                                 |
+======+==========================================+
| 0    | match, in the channel                    |
+------+------------------------------------------+
| 1    | match boundary, in the top               |
+------+------------------------------------------+
| 2    | sequencer state and fire                 |
+------+------------------------------------------+
| 3    | freeze (post-trigger count 0)            |
+------+------------------------------------------+
| 4    | freeze and fire boundary, in the channel |
+------+------------------------------------------+
| 5    | ring write enable, off                   |
+------+------------------------------------------+

The ring write enable register loads from the compare stage, at the same
edge as the match register. So with ``POST_COUNT`` at N the trigger frame
and the frames that reach the compare stage in the next N + 4 core cycles
are written, and with a frame in every cycle P (section 4.5) is N + 5.

The trigger frame T of channel k is the frame that was in that channel's
compare stage in the cycle whose matches fired the sequencer (or in the
cycle of a forced fire). If the stage held no frame then, T is the next
frame that the channel captures. So a frame that makes a condition with
``FIRE`` true is its own channel's trigger frame. A frame sampled at a probe
edge reaches the compare stage in the core cycle that begins at the fifth
core edge after the second probe edge that follows (the sixth where a
synchronizer resolves late), in every channel.

4.5 Trace window
----------------

Each channel's window is set by its ``WINDOW`` register: ``PRE`` frames
before the trigger frame and ``LENGTH`` frames in all. Offsets below count
from the trigger frame (offset 0), and P is the number of frames that the
channel wrote from T up to the freeze. The window holds only frames of this
capture that are still in the ring:

* requested: offsets ``-PRE`` up to ``LENGTH - PRE - 1``;
* still held: from ``-min(A, 1024 - P)`` when P is at most 1,024, else from
  ``P - 1024``, where A is the number of frames captured before T;
* written: up to offset ``P - 1``.

The window is the intersection of the three. For an empty window the start
offset is the greater of the first two lower bounds. Otherwise its first
offset is the *start offset* (a signed number, negative or zero unless the
trigger frame was overwritten) and its size is the *window length* (0 to
1,024). Both are reported in every trace packet header and in
``CH_STATUS``. ``POST_COUNT`` is at most 1,023, so P stays below 2,048.

4.6 Readout
-----------

In ``READOUT`` the enabled channels are read out one at a time, in order of
channel number. Each window is compressed frame by frame, and the words are
sent in trace packets of at most 128 data words, so that a packet is
complete in staging before its header is sent. While staging has room, each
channel's compressor consumes one window frame per core cycle. The unit
moves to ``DONE`` once the host has taken the last word of every enabled
channel's last packet, from the sixth core edge at the latest after the
host edge that takes it. Until then a host reset restarts the readout
(section 9).

5. Compressed stream
====================

Each frame is cut into eight 16-bit groups, group g being bits
``16g+15:16g``. Each group has its own dictionary of eight entries, all
empty at the start of a window. For group g, in order g = 0 to 7, the
compressor appends to the window's bit stream:

* on a hit (the value equals a filled entry): bit 1, then the entry's index
  in 3 bits, least significant first;
* on a miss: bit 0, then the 16-bit value, least significant first. The
  value is then written into the group's entry at its replacement pointer,
  which starts at 0 and steps by one modulo 8 on every miss.

A frame therefore takes 32 to 136 bits. Bit i of the window's stream is bit
``i mod 64`` of data word ``i / 64``. The last word is padded with zeros.
The data words of a window are split into packets in order, every packet
but the last holding exactly 128 data words.

6. Host link
============

6.1 Port registers
------------------

Each direction of the link passes through a register slice beside the
ports. ``host_in_valid`` and ``host_in_data`` go straight into registers,
and ``host_in_ready``, ``host_out_valid`` and ``host_out_data`` come straight
from registers. ``host_out_ready`` only selects whether the outbound
registers load. While both sides are ready, each direction carries one word
in every host cycle. The registers of each slice and its latency are given
in the following table. Inbound, the latency runs from the host edge that
takes a word at the ports to the edge that writes it into the host-in FIFO.
Outbound, it runs from the edge that reads a word from the host-out FIFO to
the first edge at which the host can take it.

+-----------+------------------------------------------------+--------------+
| direction | registers                                      | latency      |
|           |                                                | (host cycles)|
+===========+================================================+==============+
| inbound   | port register, then a queue of two words that  | 1            |
|           | is bypassed while empty                        |              |
+-----------+------------------------------------------------+--------------+
| outbound  | output register, with a skid register that     | 1            |
|           | holds one more word while the output stalls    |              |
+-----------+------------------------------------------------+--------------+

The inbound port register loads the pins at every host edge, and the word
counts only where ``host_in_ready`` was 1 at that edge. ``host_in_ready`` is
the host-in FIFO's write ready delayed by one host cycle. It therefore falls
one host cycle after the FIFO fills or enters reset hold-off, and the words
taken until then, at most two, wait in the queue. A word taken at the ports
is never refused later.

Outbound, a word is held while ``host_out_valid`` is 1 and
``host_out_ready`` is 0. The host-out FIFO is read only while the skid
register is empty, so the read does not depend on ``host_out_ready``.

6.2 Inbound packets
-------------------

Inbound packets are register accesses, one header word and, for a write,
one data word. The header fields are listed below.

+--------+---------+--------------------------------------------------------------+
| bits   | field   | meaning                                                      |
+========+=========+==============================================================+
| 63:56  | opcode  | ``0x01`` write, ``0x02`` read; any other value is a bad      |
|        |         | opcode: the word is dropped and ``STATUS.BAD_OPCODE`` is set |
+--------+---------+--------------------------------------------------------------+
| 51:48  | target  | 0 to 3 channel, 4 the top; others are accepted, a write is   |
|        |         | dropped and a read returns 0                                 |
+--------+---------+--------------------------------------------------------------+
| 7:0    | address | register word address                                        |
+--------+---------+--------------------------------------------------------------+

Header bits not listed are ignored. Accesses are carried out in arrival
order. A read's response is queued before the next inbound packet is
decoded. When no trace packet is in progress and ``host_out_ready`` is 1,
the response header is presented on ``host_out`` at most 23 host cycles
after the host edge that takes the read header. During readout each read waits
at most for one trace packet, after the reads ahead of it. With
``host_out_ready`` at 1 the response header is presented at most 220 host
cycles after the host edge that takes the read header, plus 135 host cycles
for each read taken before it and not yet answered at that edge.

6.3 Outbound packets
--------------------

Outbound packets are trace packets and read responses. A read response is
sent between trace packets, never inside one. The two header formats are
given in the following table.

+--------+-----------------------------+---------------------------------------+
| bits   | trace packet                | read response                         |
+========+=============================+=======================================+
| 63:60  | ``0x1``                     | ``0x2``                               |
+--------+-----------------------------+---------------------------------------+
| 57:56  | channel                     | 0                                     |
+--------+-----------------------------+---------------------------------------+
| 55     | first packet of the window  | 0                                     |
+--------+-----------------------------+---------------------------------------+
| 54     | last packet of the window   | 0                                     |
+--------+-----------------------------+---------------------------------------+
| 51:48  | 0                           | target                                |
+--------+-----------------------------+---------------------------------------+
| 47:40  | data words that follow, 0   | 0                                     |
|        | to 128                      |                                       |
+--------+-----------------------------+---------------------------------------+
| 34:24  | window length               | 0                                     |
+--------+-----------------------------+---------------------------------------+
| 23:12  | start offset (signed)       | 0                                     |
+--------+-----------------------------+---------------------------------------+
| 11:0   | packet number in the window,| 7:0 address                           |
|        | from 0                      |                                       |
+--------+-----------------------------+---------------------------------------+

Header bits not listed are 0. A read response's header is followed by
exactly one data word. A window of length 0 is sent as one trace packet with
no data words and both flags set.

7. Registers
============

7.1 Top registers (target 4)
----------------------------

The following table lists the top registers. Writes marked *config* are
dropped, and ``STATUS.CFG_IGNORED`` is set, unless the unit is ``IDLE`` or
``DONE``.

+-------+-------------------+--------+-------------------------------------------------------+
| addr  | name              | access | fields                                                |
+=======+===================+========+=======================================================+
| 0x00  | ``ID``            | RO     | 63:48 ``0x5452``, 47:40 version 1, 39:32 C            |
+-------+-------------------+--------+-------------------------------------------------------+
| 0x01  | ``CONTROL``       | RW     | 3:0 ``ENABLE`` (config); 8 ``ARM`` and 9              |
|       |                   |        | ``FORCE_FIRE`` write-only commands, read as 0         |
+-------+-------------------+--------+-------------------------------------------------------+
| 0x02  | ``STATUS``        | RO/W1C | 2:0 unit state, 6:4 sequencer state; sticky flags,    |
|       |                   |        | cleared by writing 1: 8 ``CFG_IGNORED``, 9            |
|       |                   |        | ``ARM_IGNORED``, 10 ``BAD_OPCODE``                    |
+-------+-------------------+--------+-------------------------------------------------------+
| 0x03  | ``POST_COUNT``    | RW     | 9:0 core cycles from fire to freeze (config)          |
+-------+-------------------+--------+-------------------------------------------------------+
| 0x08+n| ``COUNTER_LIMIT`` | RW     | 31:0 limit L of counter n, n = 0 to 3 (config)        |
+-------+-------------------+--------+-------------------------------------------------------+
| 0x0C+n| ``COUNTER_VALUE`` | RO     | 31:0 counter n                                        |
+-------+-------------------+--------+-------------------------------------------------------+
| 0x10+s| ``STATE_CONTROL`` | RW     | state s = 0 to 7 (config): 2:0 ``NEXT``, 5:3 ``FAIL``,|
|       |                   |        | 7:6 counter, 9:8 counter mode, 10 ``COMBINE``, 11     |
|       |                   |        | ``FIRE``, 12 ``CLEAR``                                |
+-------+-------------------+--------+-------------------------------------------------------+
| 0x18+s| ``STATE_MATCH``   | RW     | MATCHES-1:0 matches read by state s (config)          |
+-------+-------------------+--------+-------------------------------------------------------+

An arm written while the unit is ``ARMED``, ``FIRED`` or ``READOUT`` is
dropped and sets ``ARM_IGNORED``; so a re-arm during readout never disturbs
the readout. An arm in ``IDLE`` or ``DONE`` is carried out even when no
channel is enabled; when it fires (by a condition or ``FORCE_FIRE``), it
freezes and reaches ``DONE`` with no trace packet. A write to ``CONTROL`` sets ``ENABLE`` first, then carries
out ``ARM``, then ``FORCE_FIRE``. Outside ``IDLE`` and ``DONE`` such a write
leaves ``ENABLE`` unchanged and does not set ``CFG_IGNORED``.

7.2 Channel registers (targets 0 to 3)
--------------------------------------

Channel registers sit behind the channel's regional gate, which the decoder
opens before each access. Their map is given below.

+-------+--------------------+--------+------------------------------------------------------+
| addr  | name               | access | fields                                               |
+=======+====================+========+======================================================+
| 0x00  | ``CH_STATUS``      | RO     | 10:0 window length, 27:16 start offset, 41:32        |
|       |                    |        | trigger frame address, 57:48 ring write pointer      |
|       |                    |        | (address of the next frame, ``CAPTURE_FRAMES`` mod   |
|       |                    |        | 1,024)                                               |
+-------+--------------------+--------+------------------------------------------------------+
| 0x01  | ``WINDOW``         | RW     | 9:0 ``PRE``, 26:16 ``LENGTH`` (above 1,024 acts as   |
|       |                    |        | 1,024) (config)                                      |
+-------+--------------------+--------+------------------------------------------------------+
| 0x02  | ``HALF_SELECT``    | RW     | C-1:0, bit c for comparator c: 1 compares bits       |
|       |                    |        | 127:64 (config)                                      |
+-------+--------------------+--------+------------------------------------------------------+
| 0x03  | ``CAPTURE_FRAMES`` | RO     | 31:0 frames written to the ring since the arm        |
+-------+--------------------+--------+------------------------------------------------------+
| 0x04  | ``LOST_FRAMES``    | RO     | 15:0 frames lost since the arm or the last probe     |
|       |                    |        | reset, stops at all ones                             |
+-------+--------------------+--------+------------------------------------------------------+
| 0x05  | ``READOUT_CYCLES`` | RO     | 31:0 cycles, since the last ``stream_start``, in     |
|       |                    |        | which a window frame and staging room were present   |
+-------+--------------------+--------+------------------------------------------------------+
| 0x06  | ``READOUT_FRAMES`` | RO     | 31:0 window frames consumed in those cycles          |
+-------+--------------------+--------+------------------------------------------------------+
| 0x40+c| ``COMPARE_VALUE``  | RW     | 63:0 value of comparator c (config)                  |
+-------+--------------------+--------+------------------------------------------------------+
| 0x60+c| ``COMPARE_MASK``   | RW     | 63:0 mask of comparator c (config)                   |
+-------+--------------------+--------+------------------------------------------------------+

``LOST_FRAMES`` is counted in the probe domain and read through a Gray-coded
synchronizer, so a read can trail the count by up to four core cycles. All
registers reset to 0 on a core reset.

8. Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on one
address or resource.

+---------------------------------------------+---------------------------------------------------+
| case                                        | outcome                                           |
+=============================================+===================================================+
| configuration write while armed, fired or   | dropped, ``CFG_IGNORED`` set; reads always allowed|
| in readout                                  |                                                   |
+---------------------------------------------+---------------------------------------------------+
| arm during readout or while armed           | dropped, ``ARM_IGNORED`` set                      |
+---------------------------------------------+---------------------------------------------------+
| read response against a trace packet        | the response waits for the packet's end           |
+---------------------------------------------+---------------------------------------------------+
| staging write against read on one bank      | the write wins, the read takes the next cycle     |
+---------------------------------------------+---------------------------------------------------+
| two reads in a row                          | responses in request order                        |
+---------------------------------------------+---------------------------------------------------+
| access right behind a write to ``CONTROL``  | decoded once the write's ``ARM`` and              |
|                                             | ``FORCE_FIRE`` have taken effect, at most five    |
|                                             | core cycles after the write, so it sees the new   |
|                                             | unit state, sequencer state and counters          |
+---------------------------------------------+---------------------------------------------------+
| fire and freeze in one cycle                | with ``POST_COUNT`` 0 the freeze follows the fire |
|                                             | by one cycle, as in section 4.4                   |
+---------------------------------------------+---------------------------------------------------+
| ``FORCE_FIRE`` in the cycle a condition     | one fire; the trigger frame is the same           |
| fires                                       |                                                   |
+---------------------------------------------+---------------------------------------------------+
| host reset in mid-packet, inbound           | the partial packet is dropped                     |
+---------------------------------------------+---------------------------------------------------+
| host reset with whole packets still in the  | each is carried out or dropped, never in part; a  |
| host-in FIFO or the decoder                 | read's response may be lost, never sent after the |
|                                             | release                                           |
+---------------------------------------------+---------------------------------------------------+
| host reset in mid-packet, outbound          | see section 9                                     |
+---------------------------------------------+---------------------------------------------------+
| probe frame during that channel's probe     | not captured and not counted, nor, possibly, the  |
| reset                                       | frames of the two probe cycles before             |
|                                             | ``probeK_rst_n`` falls                            |
+---------------------------------------------+---------------------------------------------------+
| counter increment in the cycle of an entry  | the clear wins                                    |
| with ``CLEAR``                              |                                                   |
+---------------------------------------------+---------------------------------------------------+

9. Resets
=========

Each domain has its own active-low reset input, synchronized in its own
domain. While the logic behind a port is in reset or in FIFO hold-off, that
port accepts nothing: ``host_in_ready`` is 0, ``host_out_valid`` is 0 and
probe frames are discarded. The minimum lengths below count cycles of the
slowest clock named, all named clocks running.

+------------------+----------------------+-------------------------------------------------------+
| reset            | minimum length       | effect                                                |
+==================+======================+=======================================================+
| ``core_rst_n``   | 32 cycles of the     | every core register to its reset value, unit          |
|                  | slowest of core,     | ``IDLE``; core sides of all six FIFOs cleared by      |
|                  | host and each probe  | handshake; the host link is closed afterwards until a |
|                  | clock                | host reset (below)                                    |
+------------------+----------------------+-------------------------------------------------------+
| ``host_rst_n``   | 32 cycles of the     | host registers reset, both host FIFOs cleared by      |
|                  | slower of host and   | handshake; in the core domain the decoder returns to  |
|                  | core                 | a packet boundary, the merge abandons its packet,     |
|                  |                      | staging and credits are cleared, and a readout in     |
|                  |                      | progress restarts from the first enabled channel's    |
|                  |                      | window start with fresh dictionaries; opens a closed  |
|                  |                      | link                                                  |
+------------------+----------------------+-------------------------------------------------------+
| ``probeK_rst_n`` | 32 cycles of the     | channel K's probe registers and ``LOST_FRAMES``       |
|                  | slower of probe K    | reset, its frame FIFO cleared by handshake; capture   |
|                  | and core             | state, ring and configuration unchanged               |
+------------------+----------------------+-------------------------------------------------------+

A reset of at least its minimum length completes its FIFO handshakes before
it ends, so a transfer presented in the first cycle after the release is
accepted: a probe frame is captured if capture is enabled, and an inbound
word is taken once ``host_in_ready`` rises, which it does at the fourth host
edge after ``host_rst_n`` rises. The probe frame path is one register deeper
than the reset synchronizer for this purpose. A release that falls inside a
synchronizer's setup window can take effect one cycle later, and a transfer
in that cycle is then refused or discarded. Where a partner clock is stopped,
that FIFO stays in hold-off until the clock runs again.

The port registers of section 6.1 are emptied by the host reset, which
reaches them at the third host edge after ``host_rst_n`` falls, and by the
closing of the link after a core reset. After that edge no inbound word is
written into the host-in FIFO, and from the next host edge ``host_in_ready``
and ``host_out_valid`` are 0. Inbound, every word taken at the ports and not
yet written into the host-in FIFO is discarded, and so is a word taken at
that next edge, at which ``host_in_ready`` was still 1. Outbound, the words
in the output and skid registers are discarded, except a word that the host
takes at that next edge. These words count as words in flight, so the rules
for packets cut by a reset (section 8) apply to them as to words in the host
FIFOs. After ``core_rst_n`` falls, ``host_in_ready`` and ``host_out_valid``
are 0 from the tenth host edge at the latest.

Every regional clock gate is held open from the first stage of the core
reset pipeline until two cycles after its last, while its channel's probe
reset or FIFO handshake is pending (channel gates) and while a host reset or
the host-out FIFO handshake is pending (readout gate). So a handshake
completes whether or not the unit behind the gate is enabled.

Host link framing after a core reset. The host cannot see that the core
side has restarted in mid-packet, so after a core reset both host ports stay
closed (``host_in_ready`` and ``host_out_valid`` at 0) until a host reset
ends. One that ends at least 32 host cycles after ``core_rst_n`` rises opens
them, and one that ends sooner may leave them closed. The host must
therefore follow each core reset with a host reset. The power-on sequence
is: assert all resets, release ``core_rst_n`` and the probe resets, then
release ``host_rst_n`` at least 32 host cycles later. Whatever state the
flops and memories power up in, this sequence leaves the unit ``IDLE`` with
every register at 0 and every FIFO empty, and no word leaves on
``host_out`` before one is asked for. Resets pulsed together with equal
lengths leave the link closed until the next host reset.
