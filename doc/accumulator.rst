Covariance accumulator and stream
=================================

The stream unit takes the ingress words, builds one 16x16 covariance matrix per
channel and integration, and sends the slice's messages on the egress stream. It is
made of three blocks. ``u_ingress`` registers the ingress port, assembles sample
vectors in two buffers and decodes configuration packets. ``u_accum`` keeps the
shared frame counter and the integration schedule, and four lanes (``u_lane0`` to
``u_lane3``) add every snapshot into the covariance sums held in eight two-port
macros. ``u_egress`` queues read responses, status messages and error reports in a
16-word FIFO. This document gives the internal behaviour that the port-level interface
description leaves to the design. The Python model ``model/stream.py`` follows it cycle
for cycle.

Cycle numbers below count ``clk`` cycles from the first accepting edge, which is cycle
0. The word sampled at that edge is the word of cycle 0.

Lane and slot map
-----------------

Every channel has 136 covariance entries S(i, j) with 0 <= i <= j <= 15. They are
spread over four lanes, and each lane stores its share in two 256x32 macros
(``u_ram_re`` and ``u_ram_im``). A macro word is addressed by
``{bank, channel[1:0], slot[4:0]}``, so a lane holds 32 words for each channel
and bank.

Slots 0 to 29 hold off-diagonal entries. Number the 120 entries with i < j in
row-major order, so that n = 0 is (0, 1), n = 14 is (0, 15) and n = 15 is
(1, 2). Entry n is placed in lane ``n mod 4`` at slot ``n div 4``. Its real part is
in ``u_ram_re`` and its imaginary part in ``u_ram_im``, both at that slot.

Slots 30 and 31 hold the diagonal, which is real. Lane l keeps S(2l, 2l) in
``u_ram_re`` and S(2l+1, 2l+1) in ``u_ram_im`` at slot 30, and S(8+2l, 8+2l)
and S(9+2l, 9+2l) at slot 31. A loader read of slot 30 therefore returns the
diagonal entries 0 to 7 in the order of the 32-bit fields of ``ld_data``, and
slot 31 returns entries 8 to 15.

The table gives the entry (i, j) for every slot. At slots 30 and 31 the first
pair is in ``u_ram_re`` and the second in ``u_ram_im``. The function
``slot_map()`` in ``model/stream.py`` returns the same table, and
``bank_words()`` gives the eight ``ld_data`` words of every slot.

====  ===============  ===================  ===================  ===================
Slot  Lane 0           Lane 1               Lane 2               Lane 3
====  ===============  ===================  ===================  ===================
0     (0, 1)           (0, 2)               (0, 3)               (0, 4)
1     (0, 5)           (0, 6)               (0, 7)               (0, 8)
2     (0, 9)           (0, 10)              (0, 11)              (0, 12)
3     (0, 13)          (0, 14)              (0, 15)              (1, 2)
4     (1, 3)           (1, 4)               (1, 5)               (1, 6)
5     (1, 7)           (1, 8)               (1, 9)               (1, 10)
6     (1, 11)          (1, 12)              (1, 13)              (1, 14)
7     (1, 15)          (2, 3)               (2, 4)               (2, 5)
8     (2, 6)           (2, 7)               (2, 8)               (2, 9)
9     (2, 10)          (2, 11)              (2, 12)              (2, 13)
10    (2, 14)          (2, 15)              (3, 4)               (3, 5)
11    (3, 6)           (3, 7)               (3, 8)               (3, 9)
12    (3, 10)          (3, 11)              (3, 12)              (3, 13)
13    (3, 14)          (3, 15)              (4, 5)               (4, 6)
14    (4, 7)           (4, 8)               (4, 9)               (4, 10)
15    (4, 11)          (4, 12)              (4, 13)              (4, 14)
16    (4, 15)          (5, 6)               (5, 7)               (5, 8)
17    (5, 9)           (5, 10)              (5, 11)              (5, 12)
18    (5, 13)          (5, 14)              (5, 15)              (6, 7)
19    (6, 8)           (6, 9)               (6, 10)              (6, 11)
20    (6, 12)          (6, 13)              (6, 14)              (6, 15)
21    (7, 8)           (7, 9)               (7, 10)              (7, 11)
22    (7, 12)          (7, 13)              (7, 14)              (7, 15)
23    (8, 9)           (8, 10)              (8, 11)              (8, 12)
24    (8, 13)          (8, 14)              (8, 15)              (9, 10)
25    (9, 11)          (9, 12)              (9, 13)              (9, 14)
26    (9, 15)          (10, 11)             (10, 12)             (10, 13)
27    (10, 14)         (10, 15)             (11, 12)             (11, 13)
28    (11, 14)         (11, 15)             (12, 13)             (12, 14)
29    (12, 15)         (13, 14)             (13, 15)             (14, 15)
30    (0, 0) / (1, 1)  (2, 2) / (3, 3)      (4, 4) / (5, 5)      (6, 6) / (7, 7)
31    (8, 8) / (9, 9)  (10, 10) / (11, 11)  (12, 12) / (13, 13)  (14, 14) / (15, 15)
====  ===============  ===================  ===================  ===================

Ingress
-------

Every port input is registered at the edge that samples it, and the parser works on
those registers one cycle later. Samples and configuration words are parsed by two
independent state machines.

``rd_addr`` and the low byte of ``win_data`` are loaded from the same word and always
hold the same value. They are separate registers because one drives the register read
multiplexer of the egress and the other the weight port of the weight projection, and
``flow/synth.tcl`` keeps both.

Vector buffers
~~~~~~~~~~~~~~

A vector claims a buffer at its first word, buffer 0 if that one is free and buffer 1
otherwise. Each of the 32 buffer elements has its own clock gate (``clock_gate``,
test enable from ``scan_en``), which opens only in the cycle that writes the element.
The buffers have no reset, because the accumulator reads a buffer only after all 16
elements are written.

A buffer stays claimed until the accumulator releases it. The release comes in the
cycle after the lanes read the vector's last operands, which is cycle S + 32 for a
vector whose sequencer starts in cycle S. A first word in that cycle can already claim
the buffer. A vector of an inactive channel is released in the second cycle after its
last word. A first word that interrupts an open vector drops the open one and frees its
buffer in the same cycle, so the new vector can take it.

The sequencer of a vector whose last word arrives in cycle t starts in cycle
S = max(t + 2, S_prev + 34), where S_prev is the start of the previous vector. Under the
ingress rules S <= t_sov + 35 for a vector that starts in cycle t_sov, and its buffer is
free by cycle t_sov + 67. The vector after next starts no earlier than t_sov + 68, so it
always finds a buffer. Only a stream that breaks the rules can make a vector start with
both buffers claimed. Such a vector is not stored, and it is dropped when it completes.

Configuration
~~~~~~~~~~~~~

A packet takes effect in the cycle after its last word, when the configuration
registers, the weight write port and the read request are updated. ``cfg_length`` holds
the latest valid ``SET_LENGTH`` value, and the accumulator compares it with the length
in force at every channel 0 start. The input weight port ``win_*`` writes element e when
the Q word of that element arrives, with ``win_addr = {chan, beam, e}`` and
``win_data = {I, Q}``. ``win_done`` comes with the write of element 15.

Error reports
~~~~~~~~~~~~~

The ingress sends at most one error report a cycle on ``err_*``. When several errors
arise in one cycle, the report is chosen in this order, and every other error of that
cycle is lost and passed to the egress on ``err_lost`` (0 to 2):

#. the open packet interrupted by a header (code 1, its opcode),
#. a bad header, a stray payload word or an invalid length (code 1),
#. a vector interrupted by a new first word (code 2, its channel),
#. a completed vector without a buffer (code 2, its channel).

Configuration errors are reported in the cycle after the word, and an interrupted vector
in the cycle after the first word that interrupts it. A vector without a buffer is reported in the third cycle after its last word, because the accumulator
decides whether the channel is active. Every error counts in ``BAD_PACKETS`` or
``DROPPED_VECTORS`` whether it is reported or lost.

Accumulator
-----------

Frames and integrations
~~~~~~~~~~~~~~~~~~~~~~~

The frame counter of ``u_accum`` runs one cycle behind the ingress port registers, in
step with the parser's outputs, so that a vector is judged against the frame of its
last word. A quarter counter divides the frame count by L/4. When a quarter ends, the
channel whose number equals the next quarter ends its integration, if it has one, and
starts a new one. When quarter 0 begins and ``cfg_length`` differs from the length in
force, a new epoch starts. Channel 0 then ends normally, channels 1 to 3 are cut and
become inactive until their first start in the new epoch, and ``LENGTH`` takes the new
value in the next cycle.

Each channel has an active flag, a bank bit and a 16-bit snapshot count that saturates
at 0xFFFF. A vector of an active channel with a buffer is accepted and tagged with the
channel's bank and with a first flag when the count is 0. The bank bit flips only at an
integration end that gives an update. After an ``EMPTY`` or ``CUT`` end the next
integration writes the same bank, so the bank of a queued update is never reused early.

Lane pipeline
~~~~~~~~~~~~~

A vector takes 34 sequencer cycles. In cycle S + s, with s from 0 to 31, every lane
takes the operands of slot s from the buffer, and in S + 32 and S + 33 the lanes are
idle. An off-diagonal slot forms x_i conj(x_j) with four 8x8 products. A diagonal slot
forms I^2 + Q^2 of two elements, one for each macro, with the same four multipliers.

Each lane registers the row and column indices and the diagonal flag of slot s in
cycle S + s - 1, from the sequencer's next count. The operand select in cycle S + s
then starts at a register of the lane rather than at the shared sequencer count,
which fans out to all four lanes.

In lanes 1 and 3 a bit of the row index equals a bit of the column index at every
slot. ``flow/synth.tcl`` keeps ``row_sel`` and ``col_sel`` of every lane under their
own names, so that synthesis does not merge them and sign-off's rtl check finds each
one in the netlist.

.. list-table::
   :header-rows: 1
   :widths: 10 50

   * - cycle
     - step for slot s
   * - S + s
     - operand select, read address into the port A registers
   * - S + s + 1
     - four products, macro read at the end of the cycle
   * - S + s + 2
     - 17-bit snapshot terms, ``DOUT`` into a flop
   * - S + s + 3
     - low 16 bits of the sum and the carry
   * - S + s + 4
     - high 16 bits, sum and address into the port B registers
   * - S + s + 5
     - macro write at the end of the cycle, magnitude ORed into the lane's register

A vector with the first flag skips the read and adds its terms to zero, so an
integration needs no clear pass. Sums are 32-bit two's complement and wrap.

While a vector is written, each lane ORs the magnitudes of the real and imaginary parts
of every sum it writes into its own register, cleared by slot 0. When a vector's slot 31 has been written, the four
lane registers are combined and kept as the channel's latest magnitude. The final
snapshot of an integration rewrites every sum of the bank, so the value kept at the
integration end is the OR over the final sums that ``bank_mag_or`` carries.

Bank events
~~~~~~~~~~~

An integration end sets an event for its channel. An update event (``bank_done``)
waits until every accepted vector of its bank has been written, so it comes no earlier
than cycle S + 39, where S is the start of the bank's last vector. ``EMPTY`` and ``CUT`` events (``bank_skip`` with ``bank_empty`` or
``bank_cut``) do not wait. One event is sent a cycle, the lowest ready channel first.
With nothing to wait for, an event is sent in the second cycle after the boundary
cycle, which is cycle 136f + 2 for the end at the start of frame f. ``bank_snapshots``
is the channel's count, and it is also kept for ``LAST_SNAPSHOTS`` when the event is
sent. ``bank_mag_or`` is 0 for ``bank_skip``.

Loader reads
~~~~~~~~~~~~

``u_accum`` keeps up to two loader requests in order. A request sampled at the end of
cycle k is served in the first cycle from k + 1 on in which the sequencer does not read,
and ``ld_valid`` comes three cycles after the serving cycle, with ``ld_data`` taken
straight from the ``DOUT`` flops of the eight macros. The fastest request therefore
returns in cycle k + 4. While vectors stream, cycles S + 32 and S + 33 of every vector
are free, and so are the cycles of a vector with the first flag.

Read and write addresses
~~~~~~~~~~~~~~~~~~~~~~~~

No macro ever reads and writes one address at the same edge:

* Within a vector, the read of slot s is sampled at the end of cycle S + s + 1 and its
  write at the end of S + s + 5. The slot read at the same edge as the write of slot s is
  slot s + 4, which is a different address.
* The next vector of the same channel and bank starts at S + 34 or later, and reads slot
  s at the end of S + s + 35 or later, after the write of the previous vector at S + s + 5.
  The write therefore lands before the read, and the two never share an edge.
* Vectors of other channels or of the other bank use other addresses.
* The loader reads a bank only after ``bank_done``, which follows the last write of
  that bank. Later vectors of the channel write the other bank, and the bank is written
  again by the integration after next, at least L frames (278,528 cycles at L = 2,048)
  after its end. The loader is done with it long before, because each update finishes
  within L/4 frames.

Every lane asserts in simulation that port A and port B never hold one address in the
same cycle. The unit testbench checks that this assertion fires for a loader request on
the bank being written.

Egress
------

Each source has one holding register: status (3 words), read response (2 words) and
error report (1 word). The read response and the error report hold only their variable
fields, and their tags are added as they enter the FIFO. A read response takes the
register value in the cycle that the request arrives. In every cycle at most one waiting
message enters the FIFO, checked in the order status, read response, error report. The
first waiting source in that order enters if the FIFO has room for the whole message at
the start of the cycle, and otherwise nothing enters. A message that arrives while its source still holds a message
that does not enter in that cycle is lost. The output flops load the FIFO head in every
cycle in which the FIFO holds a word, so a message that arrives in cycle k appears at
the port from cycle k + 3 if the FIFO was empty.

Every lost message, including the errors that the ingress reports on ``err_lost``,
counts in ``EGRESS_OVERFLOWS`` and sets a flag that is merged into bit 6 of word 0 of
the next status message that arrives. A loss in the same cycle as a status message is
flagged in the following one. ``LAST_STATUS`` of a channel is updated with word 0 of
every status message that arrives, with that flag merged, whether or not the message
is lost.

Internal interfaces
-------------------

These signals connect the stream unit's own blocks. The names used with other units
are given in the specification.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 50

   * - signal
     - width
     - from
     - meaning
   * - ``vec_done``
     - 1
     - ingress
     - pulse in the cycle after a vector's last word
   * - ``vec_chan``, ``vec_buffer``, ``vec_stored``
     - 2, 1, 1
     - ingress
     - channel, buffer and whether the vector had a buffer, with ``vec_done``
   * - ``vec_data``
     - 512
     - ingress
     - buffer b element e at bits ``256b + 16e``
   * - ``vec_release``
     - 2
     - accumulator
     - pulse per buffer, frees it in the same cycle
   * - ``vec_drop``, ``vec_drop_chan``
     - 1, 2
     - accumulator
     - a vector of an active channel completed without a buffer
   * - ``cfg_length``
     - 16
     - ingress
     - latest valid ``SET_LENGTH`` value, 2,048 after reset
   * - ``err_lost``
     - 2
     - ingress
     - errors of the cycle that were not reported
   * - ``egress_overflows``, ``last_status``
     - 16, 64
     - egress
     - register values, placed on the register bus by the top level
   * - ``length``, ``last_snapshots``
     - 16, 64
     - accumulator
     - register values, placed on the register bus by the top level

Model and unit testbench
------------------------

``StreamModel.run()`` in ``model/stream.py`` takes the ingress words per cycle and the
status messages that arrive at the egress, and returns the bank events with their
cycle, the exact sums and ``mag_or`` of every update, the weight writes and the egress
words with their cycles.

The unit testbench in ``tests/unit/stream`` drives ``u_ingress``, ``u_accum`` and
``u_egress`` with about 983,000 cycles of random vectors at L = 2,048, with lost and
interrupted vectors, a burst that outruns the buffers, an empty integration, every kind
of bad packet, a burst of register reads that overflows the FIFO, a repeated length that
changes nothing and a length change to 2,052 that cuts three integrations. A stand-in for
the loader reads every finished bank through ``ld_req``. The testbench compares every
bank event, every sum, every weight write and every egress word, each at its exact
cycle, with the model. Run it with ``tests/unit/stream/run.sh``. It builds in
``build/unit_stream`` and ends with ``main PASS, collision check PASS``.
