Interface of the RFI weight engine slice
=========================================

The ``rfi_engine`` slice takes a tagged word stream from the channelizer on ``clk``,
answers on a 16-bit egress stream on the same clock, and serves the projected beam
weights of four channels to the beamformer on ``bf_clk``. The two clocks are
asynchronous. This document gives what you can see at the ports and in the registers,
with every number a testbench needs. The internal design is in the specification.

Ports
-----

Each budget is what the slice keeps for itself inside the clock period, counted from the
mean clock arrival at the registers. It is the period less the external delay and the
setup uncertainty (220 ps on ``clk``, 240 ps on ``bf_clk``). Every input is driven by a
``sg13g2_buf_4`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 8 12 12

   * - port
     - dir
     - width
     - clock
     - external delay
     - budget in the slice
   * - ``clk``
     - in
     - 1
     -
     - 7.352 ns period
     -
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - asynchronous assert
     -
   * - ``in_valid``, ``in_type``, ``in_sov``
     - in
     - 1 each
     - ``clk``
     - 3.3 ns input
     - 3.8 ns
   * - ``in_chan``
     - in
     - 2
     - ``clk``
     - 3.3 ns input
     - 3.8 ns
   * - ``in_data``
     - in
     - 16
     - ``clk``
     - 3.3 ns input
     - 3.8 ns
   * - ``out_valid``, ``out_last``
     - out
     - 1 each
     - ``clk``
     - 3.7 ns output
     - 3.4 ns
   * - ``out_data``
     - out
     - 16
     - ``clk``
     - 3.7 ns output
     - 3.4 ns
   * - ``bf_clk``
     - in
     - 1
     -
     - 8.0 ns period
     -
   * - ``bf_rst_n``
     - in
     - 1
     - ``bf_clk``
     - asynchronous assert
     -
   * - ``bf_rd_en``
     - in
     - 1
     - ``bf_clk``
     - 3.6 ns input
     - 4.2 ns
   * - ``bf_rd_addr``
     - in
     - 8
     - ``bf_clk``
     - 3.6 ns input
     - 4.2 ns
   * - ``bf_rd_data``
     - out
     - 32
     - ``bf_clk``
     - 3.2 ns output
     - 4.6 ns
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static in ``func``
     - held by case analysis
     -
   * - ``scan_in``
     - in
     - 8
     - ``clk`` (bit 7 on ``bf_clk``)
     - 3.3 ns in ``func``, 8.0 ns in ``shift``
     -
   * - ``scan_out``
     - out
     - 8
     - ``clk`` (bit 7 on ``bf_clk``)
     - 3.7 ns in ``func``, 8.0 ns in ``shift``
     -

Every input is registered at the edge that samples it, and every output leaves from a
flop, because the budgets leave no room for logic in front of the port registers. In the
scan shift mode (``shift``) both clocks run at 20 ns, ``scan_en`` and ``test_mode`` are
held at 1, and every port has 8.0 ns on each side. The RTL ties ``scan_out`` to 0 and the
chains are stitched during implementation. The parameter ``ROT_MULTS`` (4, 6 or 8, default
6) sets the rotation multiplier count and with it the shortest integration length.

Ingress stream
--------------

A word is sampled at a rising edge of ``clk`` at which ``in_valid`` is 1. There is no
backpressure, and every sampled word is processed. The word carries a type, a channel, a
start flag and 16 data bits.

.. list-table::
   :header-rows: 1
   :widths: 14 10 40

   * - field
     - bits
     - meaning
   * - ``in_type``
     - 1
     - 0 for a sample word, 1 for a configuration word
   * - ``in_chan``
     - 2
     - channel, read from the first word of a vector or packet only
   * - ``in_sov``
     - 1
     - 1 on the first word of a sample vector or of a configuration packet
   * - ``in_data``
     - 16
     - a sample ``{I[7:0], Q[7:0]}`` (signed), or a header or payload word

Samples and configuration words form two separate streams, which may interleave word by
word. An open vector is not disturbed by configuration words between its samples, and an
open packet is not disturbed by samples.

Sample vectors
~~~~~~~~~~~~~~

A sample vector is 16 sample words, element 0 first, of which the first has
``in_sov`` = 1. The vector belongs to the channel given by ``in_chan`` of its first word.
The channelizer must keep to two rules: at most one sample word with ``in_sov`` = 1 in any
34 consecutive cycles, and every vector complete within 34 cycles of its first word. Under
these rules the two vector buffers never overflow.

The ingress handles sample words outside those rules as follows:

* A sample word with ``in_sov`` = 1 while a vector is open drops the open vector and
  starts a new one. The dropped vector counts in ``DROPPED_VECTORS`` and is reported with
  error code 2.
* A vector that starts while both vector buffers are in use gets no buffer. It is dropped
  when it completes, counted in ``DROPPED_VECTORS`` and reported with error code 2.
* A sample word with ``in_sov`` = 0 while no vector is open is ignored and not counted.

A channel may send more than one vector in a frame, and every complete vector is
accumulated. The 32-bit sums are guaranteed not to wrap only with at most one vector per
channel and frame.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A packet starts with a header word (``in_type`` = 1, ``in_sov`` = 1). The header carries
the opcode in ``in_data[15:12]`` and an argument in ``in_data[11:0]``, and its ``in_chan``
is the target channel. The payload words follow with ``in_sov`` = 0. A packet takes effect
at its last word, which is the header itself for a packet without payload. Argument bits
that the table does not name are ignored.

.. list-table::
   :header-rows: 1
   :widths: 7 16 22 50

   * - opcode
     - name
     - payload
     - effect
   * - 1
     - ``SET_LENGTH``
     - 1 word, the length L in snapshots
     - The new length is valid if L is a multiple of 4 and LMIN <= L <= 65,532, where LMIN
       is 2,048 (3,072 when ``ROT_MULTS`` = 4). It takes effect at channel 0's next
       integration start. An invalid length is a bad packet and changes nothing.
   * - 2
     - ``SET_THRESHOLD``
     - 2 words, ``T[31:16]`` then ``T[15:0]``
     - Sets the unsigned 32-bit threshold of channel ``in_chan``, in covariance-sum units.
   * - 3
     - ``SET_NULLS``
     - none
     - Sets the null count of channel ``in_chan`` to ``arg[1:0]`` (0 to 3).
   * - 4
     - ``SET_WEIGHTS``
     - 32 words, ``I0, Q0, I1, Q1, ... I15, Q15``, 16-bit signed each
     - Writes the input weights of beam ``arg[1:0]`` of channel ``in_chan``. Element e is
       written to the input weight memory at ``{chan, beam, e}`` when its Q word arrives.
       The beam's written flag is set when element 15 is stored.
   * - 5
     - ``READ_REG``
     - none
     - Sends a read response with register ``arg[7:0]`` on the egress stream.

Packets are processed in stream order, so a ``READ_REG`` that follows a write returns the
written value. A ``READ_REG`` of ``BAD_PACKETS`` counts every bad packet before it in the
stream, the one that its own header cuts included. The following are bad packets. Each counts in ``BAD_PACKETS`` and is
reported with error code 1.

* A header with opcode 0 or 6 to 15 (argument: the opcode). The packet ends at its header.
* A ``SET_LENGTH`` with an invalid length (argument 1).
* A header that arrives while a packet is open. The open packet is bad (argument: its
  opcode) and the new header starts a packet of its own. Weight elements already stored
  by a cut ``SET_WEIGHTS`` stay stored, and the cut packet does not set the written flag.
* A configuration word with ``in_sov`` = 0 while no packet is open, the payload of a bad
  opcode included (argument 0). Each such word is one bad packet.

After a core reset the length is 2,048, every threshold is 0xFFFFFFFF, every null count is 0
(so nothing is nulled), and no beam is written.

Frames and integrations
-----------------------

The slice counts time in frames of 136 ``clk`` cycles. Frame 0 starts at the first
accepting edge after a core reset (see Resets), and cycle n from that edge lies in frame
n / 136 (integer part). An epoch starts at the core reset release and at each length
change, and frames are also numbered from the start of the current epoch.

Within an epoch of length L, the integrations of channel c start at epoch frames
c L/4 + k L for k = 0, 1, 2, ... and each lasts exactly L frames. The four channels are
therefore staggered by a quarter of the length, and the first integration of channel c
starts c quarters late at full length. A vector belongs to the integration that contains
the frame in which its last word was accepted. A vector of channel c that completes before
channel c's first integration start in the epoch is discarded without being counted or
reported, whether or not it found a buffer.

At the end of each integration the channel's update starts. The finished covariance is
queued for the Jacobi engine, which runs one update at a time. An update whose
integration ends while another update runs waits, with at most one waiting update per
channel, and waiting updates are served in the order of their ends. At the shortest
length the ends of two channels are L/4 frames apart, which is 69,632 cycles at
L = 2,048 and 104,448 cycles at L = 3,072. Every update finishes within that time, so
in normal operation no update waits.

An integration in which no vector was accumulated gives no update. Its status message is
sent with the flag ``EMPTY`` at the integration end.

Length change
~~~~~~~~~~~~~

A valid ``SET_LENGTH`` takes effect at the first start of a channel 0 integration after
the cycle that accepted the packet's last word. If several valid lengths arrive before that
frame, the last one is used, and if it equals the length in force nothing changes. A
``SET_LENGTH`` that repeats the length in force is therefore harmless. Otherwise a new
epoch starts at that frame with the new length:

* Channel 0's integration that ends there is complete and gives a normal update.
* The integrations of channels 1, 2 and 3 that are in progress are discarded. Each sends a
  status message with the flag ``CUT`` and gives no update. Updates of these channels that
  were already queued or running finish normally.
* Channel c's first integration of the new epoch starts at epoch frame c L/4 with the new
  L, and its vectors before that frame are discarded.

A ``READ_REG`` whose header is sampled in the first cycle of the new epoch or later returns
the new length.

Egress stream
-------------

``out_valid`` is 1 for every word of a message, and ``out_last`` is 1 on its last word.
While ``out_valid`` is 0, ``out_data`` and ``out_last`` are 0. Messages queue in a 16-word
FIFO that sends one word a cycle while it holds words, so the words of a message leave in
consecutive cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 8 50

   * - message
     - words
     - contents
   * - read response
     - 2
     - ``{4'h5, 4'h0, addr[7:0]}``, then the register value
   * - update status
     - 3
     - ``{4'h8, chan[1:0], nulls_used[1:0], flags[7:0]}``, then the snapshot count, then
       ``{8'h00, exponent[7:0]}``
   * - error report
     - 1
     - ``{4'hE, code[3:0], arg[7:0]}``. Code 1 is a bad packet (``arg[3:0]`` the opcode,
       0 for a stray word) and code 2 a dropped vector (``arg[1:0]`` the channel). The
       other argument bits are 0.

Every integration end gives one status message for its channel. For an update it is sent
when the weights are published or dropped, and it carries the number of nulls used, the
number of vectors accumulated and the block exponent of the final matrix (``jac_exp``).
For an ``EMPTY`` or ``CUT`` integration it is produced within 16 cycles after the first
cycle of the frame that ends the integration, or after the status of the channel's previous
update if that update is still running. It carries
``nulls_used`` 0, the vectors accumulated so far and exponent 0. The snapshot count
saturates at 0xFFFF.

.. list-table::
   :header-rows: 1
   :widths: 6 16 50

   * - bit
     - flag
     - set when
   * - 0
     - ``PUBLISHED``
     - The update's weights were written to the beamformer buffer and published.
   * - 1
     - ``DROPPED``
     - The previous buffer flip of the channel was not acknowledged when the write was
       due, so the weights were dropped and counted in ``DROPPED_UPDATES``.
   * - 2
     - ``OVERLAP``
     - A ``SET_WEIGHTS`` element of the channel was written while this update read the
       channel's input weights.
   * - 3
     - ``ZERO_BEAMS``
     - At least one beam of the channel had no written weights and was published as zero.
   * - 4
     - ``CUT``
     - The integration was cut short by a length change.
   * - 5
     - ``EMPTY``
     - No vector was accumulated in an integration that was not cut. A cut integration
       carries ``CUT`` alone, also when it accumulated no vector.
   * - 6
     - ``EGRESS_LOST``
     - A message was lost to the egress since the previous status message.
   * - 7
     -
     - Always 0.

Status messages of one channel leave in the order of that channel's integration ends. The
order between channels follows the time at which each message is produced, which the
testbench should not predict to the cycle.

Registers
---------

A ``READ_REG`` packet reads one 16-bit register. Every counter is cleared by a core reset
and saturates at 0xFFFF.

.. list-table::
   :header-rows: 1
   :widths: 14 22 50

   * - address
     - register
     - contents
   * - 0x00
     - ``ID``
     - 0x52F1
   * - 0x01
     - ``ROT_MULTS``
     - the parameter value, 4, 6 or 8
   * - 0x02
     - ``LENGTH``
     - the integration length in force in the current epoch
   * - 0x03
     - ``DROPPED_VECTORS``
     - vectors dropped by the ingress
   * - 0x04
     - ``BAD_PACKETS``
     - bad configuration packets
   * - 0x05
     - ``EGRESS_OVERFLOWS``
     - messages lost to the egress
   * - 0x06
     - ``DROPPED_UPDATES``
     - updates whose weights were dropped
   * - 0x07
     - ``WEIGHTS_WRITTEN``
     - bit 4c+b is the written flag of beam b of channel c
   * - 0x08 + c
     - ``NULLS``
     - null count of channel c
   * - 0x10 + 2c
     - ``THRESHOLD_HI``
     - threshold of channel c, bits 31 to 16
   * - 0x11 + 2c
     - ``THRESHOLD_LO``
     - threshold of channel c, bits 15 to 0
   * - 0x18 + c
     - ``LAST_SNAPSHOTS``
     - vectors accumulated in channel c's last integration that ended or was cut, updated
       at its end
   * - 0x1C + c
     - ``LAST_STATUS``
     - first word of channel c's last status message
   * - others
     -
     - read as 0

Beamformer read port
--------------------

A read is sampled at a rising edge of ``bf_clk`` at which ``bf_rd_en`` is 1. The address is
``{channel[1:0], beam[1:0], element[3:0]}`` and the data is ``{I[15:0], Q[15:0]}`` of the
projected weight, at a quarter of the input weight scale (see the projection document). A
read sampled at edge k returns its data at ``bf_rd_data`` after edge k+3, and the data
holds until the next read's data arrives. Reads may be sampled at every edge.

The beamformer reads a channel's 64 words in address order from word 0. A channel's new
weights take effect only at a read of its word 0 (``bf_rd_addr[5:0]`` = 0), so a pass that
starts at word 0 never mixes two updates. At such a read the channel's pending buffer
becomes the applied one before the read is served. Reads in any other order are served
from the applied buffer, and a pass that does not start at word 0 can see a new update
from its next word 0 only.

A channel reads as 0 until its first update after a core reset has been published and a
read of its word 0 has applied it. A channel whose update was dropped keeps the last
applied buffer.

Publishing
~~~~~~~~~~

The core publishes each channel through a valid bit and a select bit, and exactly one of
them changes per event. The first update after a core reset writes buffer 0 and raises
the valid bit, but only once the read side has shown that it has cleared after the reset
(see Core reset at the read port). A first update that is due before then, for example
because ``bf_clk`` has been stopped since the reset, is dropped. Each later update writes the other buffer and flips the select, but only
if the beamformer has acknowledged the previous flip, which it does by applying it at a
word 0 read. A later update is published when the beamformer's applied select equals the
published select, which holds after a core reset, once the read side has cleared (see
Resets), until the first flip, and afterwards once a word 0 read has applied the previous
flip. If the acknowledgement is missing when the write is due, for example because
``bf_clk`` is stopped or no word 0 was read, the update's weights are dropped. A dropped
update of either kind writes no buffer. It is counted in ``DROPPED_UPDATES`` and its status carries ``DROPPED``.

To see an update reliably, the beamformer must read word 0 of each channel at least once
between two of its updates. Reading all 256 words in a loop does that.

Update time
~~~~~~~~~~~

The update time of a channel counts core cycles from the cycle after the last ingress word
of the channel's final snapshot in an integration to the arrival of the published buffer
in the beamformer domain. The testbench measures it as the first read of word 0, with the
beamformer polling word 0, that returns the new buffer, converted to core cycles. The
sustained workload prints ``FIGURE update_cycles N``, the longest update time of any
channel in the run. It must not exceed 69,632 cycles (104,448 with ``ROT_MULTS`` = 4),
which is a quarter of a shortest integration.

Resets
------

Both resets are active low and asserted asynchronously. Each domain releases its own reset
through a two-stage synchronizer. With ``test_mode`` = 1 the reset ports drive the logic
directly.

No port accepts a transfer while the logic behind it is in reset. During a core reset the
ingress ignores every word and the egress sends nothing. During a beamformer reset the
read port ignores every read and ``bf_rd_data`` is 0. A core reset alone does not reset
the read port, which goes on answering reads, with 0 for every channel.

.. list-table::
   :header-rows: 1
   :widths: 12 40 40

   * - reset
     - what it clears
     - what the other domain sees
   * - ``rst_n``
     - All core state: ingress buffers and open packets, configuration (to its defaults),
       written flags, counters, integrations, queued updates, the egress FIFO, and each
       channel's publish state in both domains.
     - The beamformer port keeps serving reads. Its publish state clears at a ``bf_clk``
       edge, and every channel then reads as 0 until its next update is published and
       applied (see Core reset at the read port).
   * - ``bf_rst_n``
     - The read pipeline and the applied buffer of every channel. ``bf_rd_data`` is 0 and
       reads are ignored while the reset is low.
     - The core keeps running. The acknowledgement of every channel falls to select 0, so
       the next update of a channel whose select is 1 is dropped unless a word 0 read of
       that channel applies the published buffer first.

A beamformer reset alone leaves the synchronizers of the core's valid and select bits as
they were, because no reset clears them and the core's bits do not change. The first word 0 read of a channel
after the release therefore applies the published buffer, from the first accepting edge
on. Reads of other words return 0 until a word 0 read has applied it.

Core reset at the read port
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core reset reaches the read side through ``u_rst_core_bf`` and a second two-stage
synchronizer in ``u_bfport``, and it clears the applied state and the reads in flight at a
``bf_clk`` edge. No ``bf_clk`` register that stays out of reset and no port B pin of the
output buffers sees the assertion between edges, so ``bf_rd_data`` changes only at
``bf_clk`` edges and a read returns either 0 or its whole word:

* A read sampled before ``rst_n`` falls returns its word.
* A read sampled at the first rising edge of ``bf_clk`` after the fall returns its word or 0.
* Every later read returns 0 until the channel's next update has been published and
  applied.

``u_rst_core_bf`` holds the assertion until ``bf_clk`` runs, so with ``bf_clk`` stopped
the first edge after it runs again counts as the first edge after the fall.

The core does not publish until the read side has cleared. From its reset the core holds
``pub_live`` low, and the read side, which receives it through a two-stage synchronizer,
keeps its publish state cleared while the level is low and raises ``clear_ack`` at the
edge where the clear acts. The core raises ``pub_live`` once ``clear_ack`` has crossed to
``clk``, and publishes a first update only after ``clear_ack`` has fallen again. This
takes at most 8 ``bf_clk`` cycles and 10 ``clk`` cycles, counted from the end of the core
reset, or, if ``bf_clk`` was stopped or ``bf_rst_n`` was low meanwhile, from the restart
of ``bf_clk`` or the end of the beamformer reset. Until then no buffer is written, so a
read in flight across the reset, also one whose data waits for a stopped ``bf_clk``, never
returns a word written after ``rst_n`` fell.

First accepted cycle
~~~~~~~~~~~~~~~~~~~~

The first word that the ingress accepts after a core reset is the one sampled at the
third rising edge of ``clk`` after ``rst_n`` rises, and that edge starts frame 0. This
holds when ``rst_n`` rises with the ingress input timing. A release anywhere else in the
period can move the first accepting edge to the fourth.

The first read that the beamformer port accepts is the one sampled at the third rising
edge of ``bf_clk`` after ``bf_rst_n`` rises, under the same condition with the read address
timing.

Minimum lengths
~~~~~~~~~~~~~~~

Every flop with a reset clears as soon as its reset asserts, without a clock edge. The
lengths make sure that each crossing between the domains has settled while the reset is
still low, so that neither domain leaves reset with a value in flight from the other. A
crossing is a two-stage synchronizer, which needs two edges of its receiving clock. One
more edge covers the asynchronous phase of the reset and one edge is spare, which gives 4
cycles of the receiving clock for each crossing that a reset drives.

.. list-table::
   :header-rows: 1
   :widths: 12 50 26

   * - reset
     - crossings it drives
     - minimum time low
   * - ``bf_rst_n``
     - The applied selects, which the core's acknowledgement synchronizer carries to
       ``clk``. Its own release synchronizer ``u_rst_bf`` runs on ``bf_clk``.
     - 4 ``bf_clk`` cycles (32 ns), which also cover 4 ``clk`` cycles (29.4 ns)
   * - ``rst_n``
     - In the core, ``u_rst_core`` and the acknowledgement synchronizer behind it form two
       chains in series. The read side needs no ``bf_clk`` cycles, because
       ``u_rst_core_bf`` holds the assertion, the read side stays cleared until the
       cleared valid and select bits have crossed, and the core publishes nothing until
       ``clear_ack`` has returned.
     - 2 x 4 = 8 ``clk`` cycles

While ``bf_clk`` is stopped a core reset needs only its 8 ``clk`` cycles, and the read side
clears once ``bf_clk`` runs again (see Core reset at the read port).

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 20 26 44

   * - resource
     - requests
     - outcome
   * - accumulator macro, one address
     - read (port A) and write (port B) of one sum
     - They never meet at one edge. A vector's write of a slot lands before the next
       vector reads that slot, since vectors of any channel are at least 34 cycles apart.
   * - accumulator macro, port A
     - accumulation read and loader read
     - The accumulation has priority. A loader request is served in the next cycle in
       which port A of all eight macros is idle, in request order. While vectors stream,
       each macro has two idle cycles in each 34.
   * - accumulator bank
     - loader read and accumulation write
     - They never meet. The loader reads the finished bank only after its last write, and
       new vectors of the channel go to the other bank. The finished bank is overwritten
       by the integration after next, which starts L frames later.
   * - input weight memory
     - ``SET_WEIGHTS`` write and projection read
     - The write wins the port and the read waits one cycle. Each element is taken either
       old or new, the status carries ``OVERLAP``, and the next update uses the new
       weights.
   * - configuration registers
     - ``SET_THRESHOLD`` or ``SET_NULLS`` and the selection of that channel's update
     - The values are sampled when the selection starts. A change during the update is
       used by this update or the next, and the order is free.
   * - output buffer, one address
     - core write (port A) and beamformer read (port B)
     - They never meet. An update writes only the buffer that the beamformer does not
       apply for that channel, and port B never reads a channel whose applied valid is 0.
   * - channel select
     - buffer flip and word 0 read
     - A flip that reaches the beamformer domain before the edge that samples the word 0
       read is applied by that read. A later one waits for the next word 0.
   * - Jacobi engine
     - integration ends of two channels
     - One update runs at a time, and the others wait in order of their ends. Two ends
       never fall in one frame.
   * - egress FIFO
     - status, read response and error report in one cycle
     - They enter in that order, one message a cycle, and a message enters only whole. A
       waiting message that does not fit also holds back the sources after it.
   * - egress FIFO, full
     - a message that does not fit
     - The message waits at its source. Each source holds one waiting message, and a new
       message from a source whose previous message still waits is lost. A lost message
       counts in ``EGRESS_OVERFLOWS`` and sets ``EGRESS_LOST`` in the next status message
       that the slice produces.
   * - error reports
     - two errors found in one cycle, for example a dropped vector and a bad packet
     - One report is sent and the other is lost and counts in ``EGRESS_OVERFLOWS``. Both
       errors count in their own counters.
   * - registers
     - ``READ_REG`` and a counter or status change in the same cycle
     - The response carries the value before or after the change, and the order is free.

Case files
----------

The top-level testbench reads each case from ``tests/cases/<case>/`` with ``$readmemh``.
The files are generated by ``model/gen_cases.py``, and each carries the command that made
it in its first line.

.. list-table::
   :header-rows: 1
   :widths: 14 16 50

   * - file
     - word
     - line
   * - ``samples.hex``
     - 16 bits, ``{I, Q}``
     - ((table x 4 + chan) x 256 + snap) x 16 + elem, for 2 tables
   * - ``weights.hex``
     - 32 bits, ``{I, Q}``
     - (chan x 4 + beam) x 16 + elem
   * - ``config.hex``
     - 32 bits
     - line 0 the length, lines 1 to 4 the thresholds of channels 0 to 3, lines 5 to 8
       their null counts
   * - ``expect.hex``
     - 32 bits, read data
     - ((update x 4 + chan) x 64 + word), for updates 0 and 1 of each channel
   * - ``status.hex``
     - 16 bits
     - ((message x 4 + chan) x 3 + word), where message counts the channel's status
       messages from 0, three words each

The testbench sends channel c's vector of frame f in cycles 34c to 34c+15 of that frame.
Integration k of channel c, counted from 0 in the epoch, plays table k mod 2, and the
vector of the frame that lies s frames after the integration start is snapshot s mod 256
of that table.
