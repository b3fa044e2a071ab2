Interface specification
=======================

The block ``htj2k_decoder`` takes HT cleanup-only code-blocks of one tile-component on a 64-bit AXI4-Stream and
returns 10-bit samples of that tile-component on a second 64-bit AXI4-Stream. A register port on its own clock sets
the tile geometry, the wavelet kernel and the step sizes, and reports status. Everything a testbench needs to check
the block from its ports is given here. The block's internal design is in the plan.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - bits
     - function
   * - ``clk``
     - in
     - 1
     - main clock, 118 MHz (8.474 ns)
   * - ``reg_clk``
     - in
     - 1
     - register-port clock, 50 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - main reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - register-port reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - codestream beat, byte *i* of a segment in bits [8(*i* mod 8)+7 : 8(*i* mod 8)]
   * - ``s_axis_tkeep``
     - in
     - 8
     - not used; Lcup alone sets the length of a packet
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of a code-block packet
   * - ``s_axis_tvalid``
     - in
     - 1
     -
   * - ``s_axis_tready``
     - out
     - 1
     -
   * - ``m_axis_tdata``
     - out
     - 64
     - four samples; sample *i* in bits [16 *i* + 9 : 16 *i*], bits [16 *i* + 15 : 16 *i* + 10] are zero
   * - ``m_axis_tuser``
     - out
     - 24
     - [23:12] line *y*, [11:0] column *x* of sample 0 in the frame (``x0`` plus the column in the tile-component)
   * - ``m_axis_tlast``
     - out
     - 1
     - last beat of the tile-component
   * - ``m_axis_tvalid``
     - out
     - 1
     -
   * - ``m_axis_tready``
     - in
     - 1
     -
   * - ``reg_req``
     - in
     - 1
     - request of the four-phase handshake
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - byte address; bits [1:0] are ignored
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - acknowledge of the four-phase handshake
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high after a read
   * - ``test_mode``
     - in
     - 1
     - 0 in functional operation, 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 9
     - scan chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``reg_clk``
   * - ``scan_out``
     - out
     - 9
     - scan chain outputs, 0 in the RTL (the chains are stitched after placement)

Both streams follow AXI4-Stream: a beat transfers on a rising edge of ``clk`` where ``tvalid`` and ``tready`` are
both high. The block never lowers ``m_axis_tvalid`` or changes ``m_axis_tdata``, ``m_axis_tuser`` and
``m_axis_tlast`` before the beat transfers. The register port's inputs are sampled on ``reg_clk``.

Codestream input
----------------

Each code-block arrives as one packet: a header beat, then ceil(Lcup / 8) data beats that carry the cleanup segment
of Lcup bytes. ``s_axis_tlast`` marks the last data beat. The bytes of the last beat beyond Lcup are ignored.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [2:0]
     - level *k*, 1 to 5
   * - [4:3]
     - orientation: 0 LL (level 5 only), 1 HL, 2 LH, 3 HH
   * - [7:5]
     - component number, equal to ``TILE_MODE`` [6:4] of the parameter set in use
   * - [15:8]
     - stripe index *s*: the code-block covers rows 4 *s* to 4 *s* + 3 of its subband
   * - [18:16]
     - block column index *c* modulo 8, counted from column 0 of the subband in frame coordinates
   * - [23:19]
     - Zblk, the number of zero bit-planes (0 to 15)
   * - [35:24]
     - Lcup, the cleanup segment length in bytes (1 to 2048)
   * - [47:36]
     - Scup, the length of the MEL and VLC suffix in bytes (2 to Lcup)
   * - [55:48]
     - zero
   * - [63:56]
     - marker 0xA5

The subband of orientation *o* at level *k* spans the frame columns [*u0*, *u1*) and rows [*v0*, *v1*) that
Rec. ITU-T T.800, Annex B.5 gives for a tile-component with origin (``x0``, 0) and size ``W`` by ``H``. A code-block
is at most 128 columns wide and 4 rows tall. Block column *c* covers the subband columns from max(*u0*, 128 *c*) to
min(*u1*, 128 *c* + 128), and stripe *s* the rows 4 *s* to min(4 *s* + 4, *v1*) of the subband, counted from *v0*.
A subband is at most 256 columns wide, so it spans at most three block columns and the low three bits of *c*
identify the column.

Code-blocks must arrive in the need order, which is the order in which the inverse wavelet first needs them.
The wavelet works in passes. Pass *p* produces lines 8 *p* - 4 to 8 *p* + 3 (pass 0 produces lines 0 to 3, and the
last pass ends at line ``H`` - 1). For each pass, the code-blocks of the stripes that the pass needs for the first
time come in this order: level 5 down to level 1, then orientation LL, HL, LH, HH, then stripe ascending, then block
column ascending. The plan gives the steps that each pass performs at each level, from which the stripes follow.
The reference model lists the order for any tile-component (``need_order`` in the model's schedule).

A header is checked against the next code-block of the need order. The outcomes are:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - header
     - outcome
   * - the expected code-block
     - decoded
   * - marker not 0xA5, bits [55:48] not zero, ``s_axis_tlast`` on the header, Lcup of 0 or above 2048, Scup below
       2 or above Lcup, Zblk above 15, or a field out of range for the tile-component
     - bad header: the expected code-block is written as zeros, the packet is skipped up to ``s_axis_tlast``, one error
   * - a later code-block of the same component in the need order
     - every code-block before it is written as zeros (one error each), then it is decoded
   * - an earlier code-block of the same component
     - the packet is dropped up to ``s_axis_tlast``, one error; the expected position is kept
   * - a header of another component number for level 5, LL, stripe 0, after at least one code-block of this
       component has been taken
     - it is taken as the first code-block of the next component: the outstanding code-blocks are written as zeros
       (one error each), then the next component starts with the next committed parameter set, against which the
       header is then checked again
   * - any other header of another component number
     - the packet is dropped, one error
   * - ``s_axis_tlast`` before Lcup bytes, or no ``s_axis_tlast`` after Lcup bytes
     - the code-block is written as zeros, one error; in the second case the beats are skipped up to ``s_axis_tlast``

A header takes the outcome of the first of these that applies: a bad header other than a field out of range,
another component number, a field out of range, then its place in the need order.

A code-block whose cleanup data cannot be decoded (an exponent bound above 16 - Zblk, or a stream that runs past
its segment) is written as zeros from the first bad quad pair on, with one error. In every case the tile-component
completes and its full set of output beats is sent. When two consecutive tile-components have the same component
number, a loss of code-blocks at their boundary gives undefined output.

Ingest holds ``s_axis_tready`` low before the first header of a tile-component until a committed parameter set is
available, and while ``rst_n`` is asserted or its synchronizer has not released.

Sample output
-------------

Each beat carries four horizontally adjacent samples of one line. Samples are the reconstructed values after the DC
shift of 512, clipped to 0 to 1023. The wavelet emits a pass over groups of four columns from left to right, and for
each group the lines of the pass in ascending order. The beat order is therefore:

.. code-block:: text

   for each pass p:
       for each column group g = 0 .. W/4 - 1:
           for each line y of pass p, ascending:
               beat (y, columns 4g .. 4g+3)

``m_axis_tuser`` [23:12] gives *y* and [11:0] gives ``x0`` + 4 *g*. ``m_axis_tlast`` is high on the last beat of the
tile-component, which is line ``H`` - 1 of the last group. The output port applies back-pressure through the
whole block: with ``m_axis_tready`` low the block stops and no data is lost.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The requester raises ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata`` stable. The block raises ``reg_ack`` when the access is complete, with ``reg_rdata``
valid for a read. The requester then lowers ``reg_req``, and the block lowers ``reg_ack``. The next access may start
once ``reg_ack`` is low. Inputs must stay stable while ``reg_req`` is high. Every access is acknowledged, including
one to an unmapped address, which reads 0 and ignores a write.

All registers live in the ``clk`` domain, so an access takes a few cycles of each clock to cross both ways.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 18 12 60

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x48544A32
   * - 0x0004
     - ``STATUS``
     - RO
     - [1:0] committed parameter sets held (0 to 2); [2] busy, which a running memory test does not set
       (``MBIST_STATUS`` [0] shows the test); [3] error (sticky); [4] commit refused (sticky); [5] write to a full
       set refused (sticky)
   * - 0x0008
     - ``CONTROL``
     - WO
     - [0] ``COMMIT``: the staged parameter set becomes committed; [1] ``CLEAR``: clears ``STATUS`` [5:3],
       ``ERROR_COUNT`` and ``ERROR_CAUSE``; reads 0
   * - 0x000C
     - ``ERROR_COUNT``
     - RO
     - [15:0] code-block errors, saturating at 0xFFFF
   * - 0x0010
     - ``BLOCK_COUNT``
     - RO
     - [31:0] code-blocks whose last quad pair the coefficient writer has taken, including zeroed ones, wrapping
   * - 0x0014
     - ``LINE_COUNT``
     - RO
     - [31:0] output lines whose last beat has transferred, wrapping
   * - 0x0018
     - ``ERROR_CAUSE``
     - RO
     - [2:0] class of the first code-block error after reset or ``CLEAR``, 0 while there has been none
   * - 0x0020
     - ``TILE_WIDTH``
     - RW, staged
     - [9:0] ``W``, 32 to 512, a multiple of 16
   * - 0x0024
     - ``TILE_HEIGHT``
     - RW, staged
     - [11:0] ``H``, 64 to 2047
   * - 0x0028
     - ``TILE_X0``
     - RW, staged
     - [11:0] ``x0``, the horizontal origin of the tile-component in the frame, a multiple of 16, with x0 + W at
       most 4096
   * - 0x002C
     - ``TILE_MODE``
     - RW, staged
     - [0] kernel, 0 for 9/7 irreversible and 1 for 5/3 reversible; [6:4] component number
   * - 0x0040 + 4 *b*
     - ``STEP`` [*b*]
     - RW, staged
     - [15:0] step value *S* of subband *b*
   * - 0x00C0
     - ``MBIST_CONTROL``
     - RW
     - [0] ``START``: write 1 to start a memory test, reads 0; [15:4] ``MASK``, one bit per tested port
   * - 0x00C4
     - ``MBIST_STATUS``
     - RO
     - [0] ``RUNNING``; [1] ``DONE`` (sticky); [2] ``REFUSED`` (sticky); [3] ``FAIL`` (sticky), the OR of [15:4];
       [15:4] ``PORT_FAIL``, one sticky bit per tested port
   * - 0x00C8
     - ``MBIST_FAIL``
     - RO
     - first failing read: [8:0] address; [12] background, 0 solid and 1 alternating; [18:16] element, 0 to 5;
       [27:24] tested port, 0 to 11; [31] valid

Subband *b* is 3 (*k* - 1) + (*o* - 1) for level *k* and orientation *o* of 1 (HL), 2 (LH) or 3 (HH), and 15 for
LL5. Unused bits read 0. Register values outside their stated ranges give undefined output.

Error cause
~~~~~~~~~~~

Every code-block error that ``ERROR_COUNT`` counts has one of the classes below, taken from the outcomes under
Codestream input. ``ERROR_CAUSE`` keeps the class of the first error after reset or ``CLEAR``, so it is non-zero
exactly when ``ERROR_COUNT`` is.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - code
     - class
   * - 0
     - no error since reset or ``CLEAR``
   * - 1
     - bad header, including a field out of range for the tile-component
   * - 2
     - skipped code-block: a later code-block of the same component arrived
   * - 3
     - outstanding code-block at a component change
   * - 4
     - short packet: ``s_axis_tlast`` before Lcup bytes
   * - 5
     - overlong packet: no ``s_axis_tlast`` after Lcup bytes
   * - 6
     - packet dropped: an earlier code-block of the same component, or a header of another component that does not
       start the next one
   * - 7
     - cleanup data that cannot be decoded

Ingest reports an error when it checks the header or the packet's length, and the cleanup decoder reports one when
it has decoded the code-block, which can be after ingest has taken later packets. Where an ingest error follows an
undecodable code-block closely, either class can therefore be the first.

Parameter sets
~~~~~~~~~~~~~~

The block holds two parameter sets (``TILE_*`` and ``STEP``). Software writes the staged set and then writes
``COMMIT``. A committed set is taken by ingest for the next tile-component and released when that
tile-component's last beat has transferred, so software can commit the next set while the present one decodes.
With both sets committed, writes to ``TILE_*`` and ``STEP`` are ignored and set ``STATUS`` [5], and ``COMMIT`` is
ignored and sets ``STATUS`` [4]. Reads of ``TILE_*`` and ``STEP`` return the staged set. ``STATUS`` [1:0] counts
the committed sets that have not been released.

Dequantization follows from the kernel and *S*. For 9/7 a coefficient with magnitude *mu* > 0 and sign *s* becomes
(-1)^s ((2 *mu* + 1) *S* + 512) >> 10 in units of a quarter, saturated to 16 bits, which is
(-1)^s (*mu* + 1/2) Delta\ :sub:`b` *g*\ :sub:`b` for *S* = round(Delta\ :sub:`b` *g*\ :sub:`b` 2\ :sup:`11`), with
the gain *g*\ :sub:`b` of K\ :sup:`2` for LL5, 1 for HL and LH and K\ :sup:`-2` for HH (K = 1.230174104914001). For
5/3 the coefficient is the integer (-1)\ :sup:`s` *mu* and *S* is not used.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - write to a staged register while a tile-component decodes
     - allowed; the decoding component uses its own committed set and is not affected
   * - ``COMMIT`` in the same ``clk`` cycle as the release of a set
     - the release is taken first, so the commit succeeds
   * - ``CLEAR`` in the same ``clk`` cycle as a new error
     - the errors of that cycle are counted after the clear: ``ERROR_COUNT`` reads 1 (2 when both sources
       report), ``STATUS`` [3] is set and ``ERROR_CAUSE`` holds the error's class
   * - errors of the cleanup decoder and of ingest in the same ``clk`` cycle
     - both are counted, and ``ERROR_CAUSE`` takes the cleanup decoder's class 7, because its code-block arrived
       first
   * - read of a counter while it changes
     - the value before or after the change, never a mix (the value is taken in one ``clk`` cycle)
   * - read of ``STATUS`` while a set is committed or released
     - the value before or after, taken in one ``clk`` cycle

Memory test
-----------

The block tests its ten SRAM macros with a March test that runs through the macros' own BIST pins at the ``clk``
rate and is controlled and read through the register port. Twelve ports are tested: the one port of each of the
eight single-port macros, and port A and port B of each of the two segment-buffer macros. Bit *p* of ``MASK`` and
of ``PORT_FAIL`` and the value *p* of the port field of ``MBIST_FAIL`` belong to tested port *p*.

.. list-table:: Tested ports
   :header-rows: 1
   :widths: 10 30 44 16

   * - index
     - unit
     - macro
     - port
   * - 0 to 5
     - stripe store
     - ``u_stripe_store.u_ram0`` to ``u_ram5`` (512 x 64)
     - A
   * - 6, 7
     - lifting state
     - ``u_inverse_wavelet.u_lifting_state.u_ram0``, ``u_ram1`` (512 x 64)
     - A
   * - 8
     - segment buffer
     - ``u_segment_buffer.u_ram0`` (512 x 32)
     - A
   * - 9
     - segment buffer
     - ``u_segment_buffer.u_ram0``
     - B
   * - 10
     - segment buffer
     - ``u_segment_buffer.u_ram1`` (512 x 32)
     - A
   * - 11
     - segment buffer
     - ``u_segment_buffer.u_ram1``
     - B

The three registers are in the ``clk`` domain and are cleared by ``rst_n`` alone. A write to ``MBIST_CONTROL``
is performed in one ``clk`` cycle, its write cycle, and judged by the state of the block in that cycle.

Starting a test
~~~~~~~~~~~~~~~

A write with ``START`` set is accepted when, in its write cycle, no test runs (``RUNNING`` is 0), ``STATUS`` [2]
(busy) is 0 and no committed parameter set is waiting to be taken by ingest. An accepted start stores ``MASK``,
which is the mask of the whole test, clears ``DONE``, ``REFUSED``, ``FAIL``, ``PORT_FAIL`` and ``MBIST_FAIL``, and
sets ``RUNNING``, which reads 1 from the next cycle on. A start that is not accepted is refused. It sets
``REFUSED`` and changes nothing else, so ``MASK`` keeps its value. A write with ``START`` at 0 while no test runs
stores ``MASK`` and does nothing else. Every write is acknowledged as usual, so software reads ``MBIST_STATUS`` to
learn whether a start was taken.

While a test runs, ingest takes no parameter set and ``s_axis_tready`` stays low. When the test ends, ``RUNNING``
falls and ``DONE`` rises in the same cycle, and the block returns to normal operation.

Algorithm and length
~~~~~~~~~~~~~~~~~~~~

Every tested port runs March C- over its 512 addresses, one access per cycle. An element with two operations
performs both at one address before it moves to the next.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - element
     - addresses
     - operations at each address
   * - 0
     - 0 up to 511
     - write 0
   * - 1
     - 0 up to 511
     - read 0, write 1
   * - 2
     - 0 up to 511
     - read 1, write 0
   * - 3
     - 511 down to 0
     - read 0, write 1
   * - 4
     - 511 down to 0
     - read 1, write 0
   * - 5
     - 0 up to 511
     - read 0

The value *v* of an operation is written and expected as a data background. Bit *i* of the word is *v* XOR (*b*
AND (*i* mod 2)), where *b* is 0 for the solid background and 1 for the alternating one. With *b* = 1 the word of
value 0 has its odd bits set (0xAAAAAAAA on a 32-bit port).

The test has two phases, each run with the solid background and then with the alternating one. In phase A, ports 0
to 8 and 10 run together, the eight single-port macros and port A of both segment-buffer macros. In phase B, ports 9
and 11 run together, while port A of each segment-buffer macro is idle. Each background of a phase takes 10 x 512 =
5,120 access cycles, so a test has 4 x 5,120 = 20,480 access cycles. A quiet cycle before and after each change of
the BIST enables and the drain of the compare pipeline add 8 cycles. ``RUNNING`` therefore reads 1 for exactly
20,488 cycles, 157.6 us at 7.692 ns and 173.6 us at 8.474 ns, and when ``DONE`` reads 1, ``PORT_FAIL`` and
``MBIST_FAIL`` hold the result of every read.

Results
~~~~~~~

Each read is compared with the expected word of its element and background. A set ``MASK`` bit inverts every
expected bit of its port, so that every read of that port fails. A read that differs in any bit sets its port's
``PORT_FAIL`` bit and ``FAIL``. ``MBIST_FAIL`` holds the first failing read of the test with bit 31 set: its port,
element, background and address. When several ports fail in the same read cycle, the lowest port index is kept,
and later fails do not change the record. ``PORT_FAIL`` and ``MBIST_FAIL`` can be read while a test runs, and
they only gain bits until the next accepted start.

A test of good macros ends with ``MBIST_STATUS`` at 0x00000002 and ``MBIST_FAIL`` at 0. With a mask, exactly the
masked ports fail, and the first failing read is the first read of element 1 (background 0, address 0) of the
lowest masked port of phase A, or of phase B when no port of phase A is masked. Together, the masks 0x555 and
0xAAA fail every tested port once.

.. list-table:: Results of good macros
   :header-rows: 1
   :widths: 20 25 25 30

   * - ``MASK``
     - ``MBIST_STATUS``
     - ``MBIST_FAIL``
     - first failing read
   * - 0x000
     - 0x00000002
     - 0x00000000
     - none
   * - 0x555
     - 0x0000555A
     - 0x80010000
     - port 0
   * - 0xAAA
     - 0x0000AAAA
     - 0x81010000
     - port 1
   * - 0x200
     - 0x0000200A
     - 0x89010000
     - port 9
   * - 0x800
     - 0x0000800A
     - 0x8B010000
     - port 11

The reference model ``model/memory_test.py`` gives both words for any mask and for one modelled fault (plan,
Release 1.5: memory built-in self-test, Fault models).

After a test every word of the ten macros holds the last pattern that the test wrote, the alternating background
of value 0. Decoding needs no reset or initialization of the macros, because it writes every word before it reads
it.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - start while a test runs
     - refused
   * - start while ``STATUS`` [2] (busy) is set
     - refused
   * - start in the cycle in which ingest takes a committed set
     - the set is taken and the start refused, because the set was waiting in that cycle
   * - start in the cycle in which a test ends
     - refused while ``RUNNING`` still reads 1 in the write cycle, and judged as any start from the cycle in which
       ``DONE`` reads 1
   * - any write to ``MBIST_CONTROL`` while a test runs, with ``START`` set or not
     - refused: ``REFUSED`` is set and nothing else changes, so the mask of the running test stays
   * - ``COMMIT`` while a test runs
     - performed as usual and counted in ``STATUS`` [1:0]. Ingest takes the set in the first cycle in which
       ``RUNNING`` reads 0, or later.
   * - header beat offered while a test runs
     - held with ``s_axis_tready`` low until ingest has taken a set after the test, then accepted and decoded
       normally
   * - write to ``MBIST_STATUS`` or ``MBIST_FAIL``
     - ignored, as for every read-only register, and ``REFUSED`` is not set
   * - read of ``MBIST_STATUS`` or ``MBIST_FAIL`` while it changes
     - the value before or after the change, never a mix
   * - ``rst_n`` while a test runs
     - the test stops and the three registers are cleared. The word that a macro is accessing can be corrupted,
       which decoding tolerates because it writes every word before it reads it.
   * - ``reg_rst_n`` while a test runs
     - no effect on the test or the three registers. Only the register port is cleared, as under Resets.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own clock domain.
Each reset must be held low for at least 16 ``reg_clk`` cycles (320 ns), with both clocks running, alone or
together. This covers both synchronizers, the synchronizer of ``rst_n`` in the ``reg_clk`` domain and the
handshake across the clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_n``
     - clears the whole ``clk`` domain: both parameter sets (none is committed), counters, status, the code-block
       order and every buffer. ``s_axis_tready`` and ``m_axis_tvalid`` are low until the synchronizer releases.
       A register access is held without acknowledge while ``rst_n`` is asserted, and is performed after release,
       even one that was in flight when ``rst_n`` fell. An access whose ``clk`` side has completed can still be
       acknowledged when ``rst_n`` falls within about 2 ns before the ``reg_clk`` edge that ends it, since
       ``rst_n`` is asynchronous. A write performed before the reset is cleared by it. A memory test stops (Memory
       test).
   * - ``reg_rst_n``
     - clears the register port. ``reg_ack`` is low until release. The ``clk`` domain keeps decoding, and a
       memory test keeps running. A write in flight when ``reg_rst_n`` falls is either performed once or not at
       all, and a read in flight has no effect.
   * - both
     - the block starts as after power-up

After release, an access in the first ``reg_clk`` cycle is accepted, and a codestream beat offered in the first
cycle in which ``s_axis_tready`` is high is taken.

Test
----

In functional operation ``test_mode`` and ``scan_en`` are 0. With ``test_mode`` high, the reset synchronizers pass
their reset inputs straight through. ``scan_en`` is the test enable of every clock gate, so every gate is open while
the chains shift and every flop is on a running clock. In capture each gate follows its own enable. The chains are
shifted with ``scan_en`` high at up to 25 MHz (40 ns). Chain 8 holds the flops of the ``reg_clk`` domain.

``rst_n`` and ``reg_rst_n`` are held high through scan shift and capture, and they may change only while ``clk``
and ``reg_clk`` are stopped. The timing constraints rely on this protocol and check no removal from the reset pins
in the ``shift`` and ``capture`` modes.

``test_mode`` forces every BIST enable of the macros low, so shift and capture use the macros' functional pins
alone. A memory test started with ``test_mode`` high runs its full length, but the macros ignore it and keep their
contents, so every bit of ``PORT_FAIL`` is set at its end and ``MBIST_FAIL`` holds a valid record whose place
depends on the macros' last read data.
