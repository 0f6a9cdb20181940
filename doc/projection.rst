Projection unit
===============

The projection unit turns the result of a Jacobi update into projected beam weights and
hands them to the beamformer. It contains three modules. ``u_proj`` (``projector``) reads
the diagonal of A and the selected columns of V through the eigen read port, picks the
eigenvalues to null and forms P = I - U U^H into ``u_ram_p0`` and ``u_ram_p1``.
``u_wproj`` (``weight_proj``) reads P and the input weights in ``u_ram_win``, forms
(P w) / 4 for the four beams of the channel, writes the output buffer that the beamformer
does not use and publishes it. ``u_bfport`` (``bf_port``) serves the beamformer reads on
``bf_clk``.

Both core modules borrow the rotator's ``ROT_MULTS`` multipliers through the multiplier
port while ``jac_busy`` is 0, and neither contains a multiplier of its own. Only one of
them drives the port at a time, and each holds its operands at zero while it does not, so
the top combines the two requests with an OR. Each unit registers one ``mul_a`` operand
per lane and one ``mul_b`` operand for all lanes, and drives every multiplier's field from
these. The rotator registers each field again, so a flop per field would only be merged by
synthesis. The Jacobi engine takes no new update while ``eng_free`` is 0, which covers the
whole time from ``jac_done`` to the publish.

Every number below is exact. ``model/projection.py`` implements the same arithmetic in
integer Python (``select``, ``projector`` and ``project_weights``), and the unit
testbench compares the RTL with it bit for bit.

Eigenvalue selection
--------------------

At ``jac_done`` the projector samples the channel's threshold T (unsigned 32 bits) and
null count N (0 to 3) from ``cfg_threshold`` and ``cfg_nulls``. A change to either during
the update is used by the next one.

Eigenvalue k is ``A_kk.re * 2^e``, where ``A_kk.re`` is the signed 16-bit real part of
diagonal entry k and e is ``jac_exp`` read as a signed 8-bit number. Values 0 to 127 mean
the same under either reading. Eigenvalue k is a candidate when it is strictly greater than
T. Because A_kk.re is an integer, this test is exact on the mantissa scale:

.. list-table::
   :header-rows: 1
   :widths: 25 50

   * - exponent
     - cutoff c, candidate when ``A_kk.re > c``
   * - 0 <= e <= 31
     - ``T >> e``
   * - e >= 32
     - 0
   * - e < 0
     - ``T << -e``

The cutoff is then limited to 32,767, so that a diagonal entry can never pass a cutoff
that does not fit in 15 bits. A negative diagonal entry is never a candidate. The
candidates are ranked by ``A_kk.re``, largest first, and equal values keep the lower index
first. The first min(N, number of candidates) of them are selected, and this count is the
``nulls_used`` of the update. Column ``s_m`` of V is the m-th selected eigenvector u_m.

Projector
---------

V holds 16-bit signed real and imaginary parts with 14 fraction bits. Entry i of u_m is
``V[i][s_m]``, read at eigen address ``{i, s_m}``. For each entry of P the projector
forms the exact sum

.. math::

   S_{ij} = \sum_m u_m[i]\,\overline{u_m[j]}, \qquad
   \mathrm{Re}\,S_{ij} = \sum_m (a_i a_j + b_i b_j), \qquad
   \mathrm{Im}\,S_{ij} = \sum_m (b_i a_j - a_i b_j)

with ``u_m[i] = a_i + j b_i``. The sum has 28 fraction bits and fits in 34 bits for any
V. The stored entry has 14 fraction bits:

.. math::

   P_{ij}.\mathrm{re} = \mathrm{sat}_{16}\left(\left\lfloor
       (\delta_{ij} 2^{28} - \mathrm{Re}\,S_{ij} + 2^{13}) / 2^{14} \right\rfloor\right), \qquad
   P_{ij}.\mathrm{im} = \mathrm{sat}_{16}\left(\left\lfloor
       (-\mathrm{Im}\,S_{ij} + 2^{13}) / 2^{14} \right\rfloor\right)

where sat16 limits to -32,768 and 32,767. Rounding is half up, so P_ji can differ from
the conjugate of P_ij in the last bit. With no null P is the identity (16,384 on the
diagonal).

P of every channel stays in the two single-port 256x64 macros. Each 64-bit word holds two
entries of one column, ``{re[15:0], im[15:0]}`` each:

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - macro
     - word address
     - bits [63:32]
     - bits [31:0]
   * - ``u_ram_p0``
     - ``{chan[1:0], col[3:0], row[3:2]}``
     - row ``4 row[3:2] + 1``
     - row ``4 row[3:2]``
   * - ``u_ram_p1``
     - ``{chan[1:0], col[3:0], row[3:2]}``
     - row ``4 row[3:2] + 3``
     - row ``4 row[3:2] + 2``

The projector forms rows side by side, one row per lane and two multipliers per lane. It
uses two lanes at ``ROT_MULTS`` = 4 and 6 and four lanes at 8. The macros have no usable
bit mask, so a word can only be written once both of its rows are known, and an odd lane
count would leave half a word open between row groups. At ``ROT_MULTS`` = 6 two of the six
multipliers therefore stay idle while P is formed.

A lane holds u_m[i] of its row for every selected m. Each step reads one entry u_m[j]
through the eigen port and spends two cycles on it, the real part of u_m[i] times u_m[j]
and then the imaginary part. After the last m of column j the lanes' entries are rounded
and written.

Weight projection
-----------------

For beam b of the channel the weight projection forms

.. math::

   x_i = \sum_j P_{ij} w_{bj}, \qquad
   \mathrm{Re}\,x_i = \sum_j (P_{ij}.\mathrm{re}\,w_{bj}.I - P_{ij}.\mathrm{im}\,w_{bj}.Q), \qquad
   \mathrm{Im}\,x_i = \sum_j (P_{ij}.\mathrm{re}\,w_{bj}.Q + P_{ij}.\mathrm{im}\,w_{bj}.I)

exactly (14 fraction bits, 37 bits wide), and stores a quarter of it:

.. math::

   w_{out}.I = \mathrm{sat}_{16}\left(\left\lfloor (\mathrm{Re}\,x_i + 2^{15}) / 2^{16} \right\rfloor\right),
   \qquad
   w_{out}.Q = \mathrm{sat}_{16}\left(\left\lfloor (\mathrm{Im}\,x_i + 2^{15}) / 2^{16} \right\rfloor\right)

The word ``{I, Q}`` goes to address ``{chan, beam, i}`` of the target buffer.

Headroom
~~~~~~~~

The quarter scale keeps the worst case inside 16 bits. P is an orthogonal projector, so
row i has ``sum_j |P_ij|^2 = P_ii = x`` with 0 <= x <= 1. The 15 entries off the diagonal
then satisfy ``sum |P_ij| <= sqrt(15 (x - x^2))``, and ``x + sqrt(15 x (1 - x))`` peaks
at x = 0.625 with the value (1 + sqrt(16)) / 2 = 2.5. An input weight with I and Q both at
full scale has magnitude sqrt(2) full scale, so no element of P w can exceed
2.5 sqrt(2) = 3.54 times full scale, and a quarter of it is at most 0.884 of full scale.
The remaining 13% covers the rounding of V and P. The diagonal entry is real, so the
largest I or Q component actually reachable is (1 + sqrt(31)) / 2 = 3.28 times full scale.
The model's self test builds that row and gets 0.819 of full scale after the quarter.
Saturation therefore only acts when V is far from unitary.

Input weights and written flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_ram_win`` holds the input weights at ``{chan, beam, elem}``, written by the
configuration path through ``win_we``, ``win_addr`` and ``win_data``. The port is single,
and a configuration write always wins it. A weight fetch that meets a write waits one
cycle. Each element that is rewritten while the channel is being projected is taken old or
new, and different rows of one beam may see different versions. The status carries
``OVERLAP`` when any ``SET_WEIGHTS`` element of the channel is written from the start of
the weight projection to its last fetch, and the next update uses the new weights.

``win_done`` sets the written flag of ``{chan, beam}`` (``win_addr[7:4]``), and a core
reset clears all 16. The flags of the channel are sampled when its weight projection
starts. A beam whose flag is clear is computed with zero weights, so it publishes exact
zeros and never reads the memory, and the status carries ``ZERO_BEAMS``.

The weight projection forms ``ROT_MULTS / 2`` rows of one beam side by side (2, 3 or 4).
Each step fetches one input weight and one column word from each P macro and spends two
cycles on them, the real part of P times w and then the imaginary part. Any three
consecutive rows fall into at most two row pairs, which sit in different macros, so one
fetch serves every lane.

Each P macro has its own read address register (``p_rd_addr0``, ``p_rd_addr1``), and the
output buffers have their own write address register (``out_addr``). Their channel bits,
and the column bits of the two read addresses, always hold the same value, and
``flow/synth.tcl`` keeps all three registers, so that each can be placed by its macros.
The tags that follow a fetch take their column and upper row bits from the read
addresses rather than from copies of their own.

Cycles
------

The figures below come from the unit testbench, with the eigen read port answering in 2
cycles and the multiplier in 3, and count from ``jac_done`` until ``eng_free`` rises
again. n is ``nulls_used``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - phase
     - ``ROT_MULTS`` = 4
     - 6
     - 8
   * - selection
     - 22
     - 22
     - 22
   * - P, n = 0
     - 267
     - 267
     - 139
   * - P, n = 3
     - 827
     - 827
     - 443
   * - P w, any n
     - 1,039
     - 784
     - 529
   * - total, n = 3
     - 1,888
     - 1,633
     - 994

P takes G (L n + 32 max(n, 1)) + 11 cycles, with L = 2 lanes and G = 8 groups at
``ROT_MULTS`` = 4 and 6, and L = 4, G = 4 at 8. P w takes 128 ceil(16 / R) cycles plus a
drain of 15 to 17, with R = ``ROT_MULTS`` / 2. A configuration write that meets a weight
fetch adds one cycle. At ``ROT_MULTS`` = 6 the unit takes 1,633 cycles of the 69,632 that
an update may use.

Publishing
----------

Each channel has ``pub_valid[c]`` and ``pub_sel[c]`` in the core domain, and every
event changes exactly one of them. When P is ready, the weight projection decides:

.. list-table::
   :header-rows: 1
   :widths: 35 30 30

   * - state of the channel
     - buffer written
     - event after the last write
   * - ``pub_valid[c]`` = 0 (first update after a core reset)
     - ``pub_sel[c]``
     - ``pub_valid[c]`` rises
   * - acknowledged (synchronized ``ack_sel[c]`` = ``pub_sel[c]``)
     - not ``pub_sel[c]``
     - ``pub_sel[c]`` flips
   * - not acknowledged
     - none
     - none, ``DROPPED_UPDATES`` counts and the status carries ``DROPPED``

The event is registered one cycle after the macro has taken the last buffer write.
``ack_sel`` passes through ``sync_2ff`` in the core domain.

Beamformer port
---------------

``u_bfport`` synchronizes ``pub_valid`` and ``pub_sel`` with ``sync_2ff`` into each
channel's pending state and keeps the applied state that reads use. A read of a channel's
word 0 (``bf_rd_addr[5:0]`` = 0) first copies pending into applied and is then served from
the new buffer. ``ack_sel[c]`` is the applied select. A read of a channel whose applied
valid is 0 returns 0 and does not touch the memories. Port B reads only the macro of the
applied buffer (``bf_ram_sel``), so it never meets a core write.

.. list-table::
   :header-rows: 1
   :widths: 14 60

   * - ``bf_clk`` edge
     - action
   * - k
     - ``bf_rd_en`` and ``bf_rd_addr`` enter the port registers
   * - k+1
     - the macro samples the address, word 0 applies pending
   * - k+2
     - both macro outputs enter their flops
   * - k+3
     - ``bf_rd_data`` takes the selected word, or 0 for an invalid channel
   * - no read
     - ``bf_rd_data`` holds

The beamformer reset clears the port registers, the pipeline, ``bf_rd_data`` and the
applied state. It leaves the publish synchronizers alone, because they follow the core's
bits, which it does not change, and no reset clears them. The core reset seen in the
beamformer domain (``core_rst_bf_n``) passes through a second two-stage synchronizer
(``u_sync_core_rst``) and clears the applied state and the valid bits of reads in flight at
a ``bf_clk`` edge, so that nothing which stays out of reset, ``bf_rd_data`` and port B of
the output buffers included, sees it between edges. The publish synchronizers follow the
core's cleared bits meanwhile. The same clear holds while ``pub_live`` from the core,
received through ``u_sync_live``, is low, and ``clear_ack`` rises at the edge where it
acts. ``u_wproj`` holds ``pub_live`` low from its reset, raises it when ``clear_ack``
arrives through ``u_sync_clear``, and drops every first update until ``clear_ack`` has
fallen again. With ``bf_clk`` stopped, reads sampled before the reset still reach the
buffer they applied at the first edges after the restart, and that buffer is then not
being written. The interface document gives the reads that result, under Core reset at
the read port. After a beamformer reset alone, the first word 0 read of each channel applies the
pending state. ``ack_sel`` falls
to 0 meanwhile, so the next update of a channel whose select is 1 is dropped unless a word
0 read comes first.

Status messages
---------------

``u_wproj`` sends one message on ``st_valid`` with ``st_word0`` to ``st_word2`` for every
integration end of a channel, at most one a cycle:

.. list-table::
   :header-rows: 1
   :widths: 18 40 40

   * - word
     - update
     - skipped integration (``bank_skip``)
   * - 0
     - ``{4'h8, chan, nulls_used, flags}``
     - ``{4'h8, chan, 2'b00, flags}`` with ``CUT`` or ``EMPTY``
   * - 1
     - ``bank_snapshots`` of the channel's last ``bank_done``
     - ``bank_snapshots`` of the skip
   * - 2
     - ``{8'h00, jac_exp}``
     - 0

An update sets ``PUBLISHED`` or ``DROPPED`` and may add ``OVERLAP`` and ``ZERO_BEAMS``.
Bit 6 (``EGRESS_LOST``) is always 0 here, because ``u_egress`` adds it when it queues the
message. A skipped integration of a channel whose earlier update is still open (between
its ``bank_done`` and its status) waits until that status has been sent, so a channel's
messages keep the order of its integration ends.

Ports
-----

``projector`` (parameter ``ROT_MULTS``):

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 50

   * - port
     - dir
     - width
     - use
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - core clock, core reset, clock gate test enable
   * - ``jac_done``, ``jac_chan``, ``jac_exp``, ``jac_busy``
     - in
     - 1, 2, 8, 1
     - end of a Jacobi update, its channel and exponent, Jacobi activity
   * - ``eig_rd_en``, ``eig_rd_v``, ``eig_rd_addr``
     - out
     - 1, 1, 8
     - eigen read request, ``{row, col}``, data 2 cycles later
   * - ``eig_rd_data``
     - in
     - 32
     - ``{re, im}``
   * - ``cfg_threshold``, ``cfg_nulls``
     - in
     - 128, 8
     - thresholds and null counts of the four channels
   * - ``mul_valid``, ``mul_a``, ``mul_b``
     - out
     - 1, 16 M, 16 M
     - multiplier request, zero while not valid
   * - ``mul_prod``
     - in
     - 32 M
     - products, 3 cycles after the request
   * - ``p_rd_en``, ``p_rd_addr0``, ``p_rd_addr1``
     - in
     - 1, 8, 8
     - P read from ``u_wproj``, one address per macro
   * - ``p_rd_data0``, ``p_rd_data1``
     - out
     - 64, 64
     - macro outputs, to be captured by flops in ``u_wproj``
   * - ``proj_done``, ``proj_chan``, ``proj_nulls_used``, ``proj_exp``
     - out
     - 1, 2, 2, 8
     - P written, with the update's channel, null count and exponent
   * - ``proj_busy``
     - out
     - 1
     - from ``jac_done`` to ``proj_done``, both included

``weight_proj`` (parameter ``ROT_MULTS``) has ``clk``, ``rst_n``, ``scan_en`` and
``bf_clk`` (port B of the output buffers), the ``proj_*`` and ``p_rd_*`` ports of the
projector in the other direction, its own ``mul_valid``, ``mul_a``, ``mul_b`` and
``mul_prod``, and:

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 50

   * - port
     - dir
     - width
     - use
   * - ``bank_done``, ``bank_skip``, ``bank_chan``, ``bank_snapshots``, ``bank_empty``, ``bank_cut``
     - in
     - 1, 1, 2, 16, 1, 1
     - integration ends from ``u_accum``
   * - ``win_we``, ``win_addr``, ``win_data``, ``win_done``
     - in
     - 1, 8, 32, 1
     - input weight writes from ``u_ingress``
   * - ``eng_free``
     - out
     - 1
     - 0 while either module is busy or ``jac_done`` is 1
   * - ``pub_valid``, ``pub_sel``
     - out
     - 4, 4
     - publish state
   * - ``ack_sel``
     - in
     - 4
     - applied select from ``u_bfport``
   * - ``bf_ram_men``, ``bf_ram_sel``, ``bf_ram_addr``
     - in
     - 1, 1, 8
     - port B read from ``u_bfport`` (``bf_clk`` domain)
   * - ``bf_ram_dout0``, ``bf_ram_dout1``
     - out
     - 32, 32
     - port B outputs of ``u_ram_out0`` and ``u_ram_out1``
   * - ``st_valid``, ``st_word0``, ``st_word1``, ``st_word2``
     - out
     - 1, 16, 16, 16
     - status message
   * - ``dropped_updates``, ``weights_written``
     - out
     - 16, 16
     - registers 0x06 and 0x07, ``weights_written[4c+b]`` for channel c, beam b

``bf_port`` has ``bf_clk``, ``bf_rst_n`` (the synchronized beamformer reset),
``core_rst_bf_n``, the three beamformer read ports, ``pub_valid`` and ``pub_sel`` in,
``ack_sel`` out, and the ``bf_ram_*`` ports of ``weight_proj`` in the other direction.

Timing
------

Every macro output goes straight into a flop: ``eig_rd_data`` into the diagonal and
eigenvector registers, the P and weight outputs into the capture flops of ``u_wproj``,
and the output buffers into the two flop banks of ``u_bfport``. Macro inputs come from
flops through a few gates. ``mul_prod`` is registered once in each module
before it is added, and the 34-bit and 37-bit accumulations each take one stage.
``bf_rd_en`` and ``bf_rd_addr`` go into flops first and ``bf_rd_data`` leaves from a
flop. Each core module gates its datapath clock with ``clock_gate`` (test enable from
``scan_en``) while it is idle.

Size
----

A Yosys synthesis of each module alone against the slow SG13G2 library, without
placement or buffering, gives these rough counts (macros and clock gates not included):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - ``ROT_MULTS``
     - ``projector``
     - ``weight_proj``
     - ``bf_port``
   * - 4
     - 4,430 cells, 958 flops
     - 3,993 cells, 1,092 flops
     - 294 cells, 135 flops
   * - 6
     - 4,441 cells, 958 flops
     - 5,375 cells, 1,305 flops
     - 294 cells, 135 flops
   * - 8
     - 7,155 cells, 1,501 flops
     - 6,194 cells, 1,484 flops
     - 294 cells, 135 flops

Verification
------------

Run the unit testbench from the repository root:

.. code-block:: sh

   python3 tests/unit/projection/run_unit.py

It builds its cases with the model, runs Icarus at ``ROT_MULTS`` = 4, 6 and 8 in
``build/unit_proj``, and then runs once with one expected word corrupted, which must fail.
The testbench answers the eigen read port and the multiplier port itself, with unknown
data outside the cycle in which it is due, and uses the kit's functional SRAM models,
which start unknown.

.. list-table::
   :header-rows: 1
   :widths: 30 60

   * - phase
     - checked
   * - model
     - 24 cases with random unitary V, tied and negative diagonals, exponents from -128 to
       127, thresholds at and around the cutoff, null counts 0 to 3, full-scale weights,
       saturation of P, and three core resets with 2 or 0 beams written. Selection, every
       P entry, every published word and the status words are compared bit for bit.
   * - drop
     - With ``bf_clk`` stopped, the first update flips and the second is dropped and
       counted, and the beamformer then reads the first.
   * - sweep
     - 80 updates under continuous read passes, each flip aimed at a pass offset not yet
       hit, until every one of the 64 offsets has seen a flip. Every pass must equal
       exactly one update.
   * - overlap
     - Writes to another channel during a projection (no ``OVERLAP``, exact result, and
       the next update of that channel uses them), and a rewrite of the channel's own
       weights with the same values (``OVERLAP``, exact result).
   * - skip
     - ``EMPTY`` status, and a ``CUT`` that waits behind the channel's open update.
   * - reset
     - Beamformer reset alone in mid-read (zero output, word 5 reads 0 before word 0,
       the published buffer applies again at word 0), and core reset alone in mid-read
       (zero from the assertion, state cleared, first update after it publishes).

All phases pass at the three multiplier counts. A copy of ``bf_port`` that applies the
pending buffer at any word was seen to fail the sweep check. The testbench does not check
which version of each element a projection took when the channel's own weights are
rewritten with new values during it, because the result then depends on the cycle of each
write. It does not check clock-domain crossings or gate-level behaviour, which belong to
sign-off.
