Inverse wavelet
===============

The inverse wavelet reads dequantized subband rows from the stripe store and lifts them back into the samples of
one tile-component, five levels deep, for the reversible 5/3 and the irreversible 9/7 kernel. Each level lifts
horizontally and then vertically, the 2D_SR order of Rec. ITU-T T.800, Annex F. The requirements describe the
inverse as "vertical, then horizontal", but only the standard's order returns a reversible 5/3 tile bit for bit,
so the specification follows the standard. The unit consists of ``wavelet_scheduler``, ``dequantizer``,
``horizontal_lifting``, ``vertical_lifting`` and ``lifting_state`` under ``inverse_wavelet``. It is bit-exact with
the reference model (``model/wavelet.py``, function ``inverse``), whose merged-pass schedule is ``model/schedule.py``.

Passes and sweeps
-----------------

Level k lifts LL(k-1) vertically in steps m = 0 .. S(k) - 1, with S(k) = ceil(N(k-1) / 2) + 2 and N(k) the height of
LL(k). Step m consumes L row m (LL(k) with HL(k)) and H row m (LH(k) with HH(k)) and emits the LL(k-1) rows 2(m - 2)
and 2(m - 2) + 1. Pass p takes level 1 through steps 4p .. 4p + 3, so one pass emits eight output lines, and takes
every higher level through the steps those lines need. After the first pass level 2 takes two steps per pass, level
3 one, level 4 one in every second pass and level 5 one in every fourth. The model lists the steps of every pass
(``passes``), the rows that wait across passes (``waiting_rows``) and the stripes that each pass needs and releases
(``stripe_plan``).

A later pass is one sweep, in which the levels interleave column group by column group. In pass 0 every level takes
steps 0 to 3, which would need 40 horizontal row contexts. Pass 0 therefore runs as five sweeps, one level each from
level 5 down to level 1, and each sweep writes its LL rows into ``u_lifting_state.u_ram0``, which holds nothing
before level 1 starts. A sweep waits until the one before it has drained, and then until the stripe slots of its
own level are full; it tests them only once the active levels select its level alone. The sweeps of pass 0 need 8 row
contexts and the later passes at most 18 (level 1: 4 L and 4 H rows, level 2: 2 and 2, levels 3 to 5: 1 and 1 each).

Units and visits
----------------

The scheduler works in visits. A visit takes the steps of one level that the current pass needs for one group of
four LL(k-1) columns. Groups are aligned to multiples of four absolute columns. A visit issues one unit per step.
A unit takes four cycles (slots): the H row at pair j, the L row at pair j, the H row at pair j + 1 and the L row at
pair j + 1, with j = 2h + 2 for group h. Because horizontal lifting emits pair j - 2 at step j, these four slots
deliver the four columns of the group to the vertical stage, which then takes one column per cycle. The first visit
of every level in a sweep is a lead-in visit (group h0 - 1) that lifts the first two pairs of each row and feeds no
vertical step. The two pairs of the last level-1 group lie past the end of the row. Its units lift the mirrored
inputs that the symmetric extension gives there (see Datapath) and read them again from the stripe store and the LL
buffers in their own visit, as every other unit reads its inputs.

A visit of level k on group h is chosen before level k - 1 starts its group 2h - 2, that is one consumer group
ahead of the first group that needs its output. At each visit boundary the highest level whose next group is due is
chosen, otherwise level 1. Units are at least four cycles apart. Every memory access of a unit has a fixed offset
from its decision cycle D, so the scheduler checks a reservation vector of the next 34 cycles for each state macro
before it decides a unit, and delays the unit by whole cycles when a port is taken.

.. list-table:: Timing of a unit: the cycle after the decision D in which a command is at the memory or a value at
   the input of a stage (slot or lane s = 0..3)
   :header-rows: 1

   * - offset
     - event
   * - D + 5 .. D + 8
     - store reads HH, LH, HL and the LL word from memory (HH at 5, memory at 6, LH at 7, HL at 8), each returning
       two cycles later
   * - D + 1 .. D + 8
     - instead, per-value reads for level 5, and for level 4 when x0 / 16 is odd
   * - D + 9 + s
     - dequantizer, first stage (LL buffer read for the L rows)
   * - D + 11 + s
     - horizontal op1 input
   * - D + 18 + s
     - state read of lane s at the first step of a visit
   * - D + 19 + s
     - horizontal output of slot s
   * - D + 20 + s
     - vertical op1 input of lane s, with the state word read two cycles before
   * - D + 26 + s
     - state write of lane s at the last step of a visit
   * - D + 28 + s
     - vertical output of lane s (the ``wo_*`` pair, or an LL buffer write)
   * - D + 31, D + 32
     - writes of an LL row word to memory (even row, odd row)

The scheduler forms each command one cycle before the offset in the table and sends it from a register.

A stripe-store word holds four columns, so one read serves both pairs of a unit. Level 4 (when x0 / 16 is odd) and
level 5 start their subbands at an odd column, where the two pairs can lie in different words. Their units read one
value per cycle over eight cycles and are spaced eight cycles apart, which costs little because these levels carry
a 64th and a 256th of the work.

Datapath
--------

The dequantizer keeps two values (pair j and j + 1) of each of four streams (low input of the L rows, HL, LH, HH),
loaded as the reads return. Its low lane multiplies either the coefficient by its step value or an LL value from the
level above by K x K (9/7), so one multiplier serves both. LL values are therefore kept unscaled in the buffers and
in memory.

Both lifting stages run the same four-op chain. With Y interleaved (L at even, H at odd positions), step j computes
a(j) = L(j) - r(D(H(j-1) + H(j))), b(j-1) = H(j-1) - r(C(a(j-1) + a(j))), c(j-1) = a(j-1) - r(B(b(j-2) + b(j-1))) and
d(j-2) = b(j-2) - r(A(c(j-2) + c(j-1))), and emits c(j-2) and d(j-2). Each op takes two cycles: the first reads the
op's previous value and forms the 17-bit sum, the second computes (y 2^14 - K s + R) >> 14 in 30-bit arithmetic,
which equals y - r(K s) with R = 8191. For 5/3, op1 uses K = 4096 and R = 4096, op2 K = -8192 and R = 0, and op3 and
op4 pass their value through, so both kernels emit pair j - 2 at step j.

At the start of every row, and at the end of the rows of levels 2 to 5, symmetric extension is a mode of each op: the
sum is twice the new value or twice the previous value, as ``boundary_modes`` in the model gives for every step. Level 1
ends its rows with ordinary steps instead, so that the last column group reads inputs of its own. Its two steps past the
end take the inputs of the periodic symmetric extension of Rec. ITU-T T.800, Annex F, which for a row whose last index
is i1 - 1 is Y(i1 + j) = Y(i1 - 2 - j). A level-1 row ends at a multiple of 16 columns, so with jl the last pair of the
row the step at pair jl + 1 + w (w = 0, 1) takes L(jl - w) and H(jl - 1 - w). These come from the last word of each
subband row and from the last two LL1 columns of the row, which sit in columns 6 and 7 of the row's LL1 buffer (or in
the last word of the row's pass 0 area). Lifting keeps a whole-sample symmetric sequence symmetric, so the extended
steps give exactly the values of the end modes. The model lifts rows both ways (``lift_row_extended`` and ``lift_row``),
and its tests show them equal bit for bit for every start and end parity, and the whole inverse unchanged with level 1,
or every level, lifted over the extension.

The previous value of each op is the op's own input of the previous step of the same row. The horizontal stage keeps
it in a register file of 18 entries per op, indexed by the row context. The vertical stage keeps it in a file of four
entries per op, indexed by the lane, since a visit takes the steps of a group in turn over its four columns. The
state word of a column is loaded at the first step of a visit and written back after the last.

.. list-table:: Vertical state word
   :header-rows: 1

   * - bits
     - value after step m
   * - [15:0]
     - H(m), the last high input
   * - [31:16]
     - a(m)
   * - [47:32]
     - b(m-1)
   * - [63:48]
     - c(m-1)

.. list-table:: Lifting-state memories
   :header-rows: 1

   * - macro
     - addresses
     - contents
   * - ``u_ram0``
     - column (0..W-1)
     - state words of level 1; in pass 0 the LL rows of the sweeps, at 8q + r (LL4, LL2) and 8q + 4 + r (LL3, LL1)
   * - ``u_ram1``
     - 0, 256, 384, 448 + column
     - state words of levels 2, 3, 4 and 5
   * - ``u_ram1``
     - 480 + q, 500 + q
     - the waiting LL3 and LL4 row

Here q is the word (four columns) of the row counted from the level's first group and r the row within pass 0. In
pass 0 an LL1 word at 8q + 4 + r is overwritten by the state of level-1 group 2q + 1 only after groups 2q - 1 and 2q
have read it. The last group of a row is such a group 2q + 1 and reads this word again for its mirror, but it writes
its state only at its last step, after its own reads. In later passes the LL rows that a level produces for the
level below in the same pass go through flop buffers of eight columns: LL1 holds 4 rows, LL2 2 rows, LL3 and LL4 1
row each. Each entry is empty, full or claimed. A unit that reads an entry waits until it is full and claims it,
and a unit that writes an entry waits while it is full. The level-1 group before the last one reads its LL1 entries
without claiming them, so they stay full until the last group has read them again and freed them.

Fixed point
-----------

Lifting values are 16-bit two's complement. For 9/7 they carry 2 fractional bits, so a sample in -512..511 spans
-2048..2047. The model's worst images at a fine step (a checkerboard, 2 x 2 blocks, alternating columns, a random
image) reach an intermediate magnitude of 14,373, less than half of 32,767. A third fractional bit would double
that to about 28,700 and leave almost no room for the overshoot of coarser steps, so 2 bits is the most that 16 bits
hold safely. With 2 bits the model reaches 62 to 65 dB against the floating-point inverse's 67 to 69 dB at
Delta = 0.5. Dequantization, K x K and the lifting rounding follow the interface arithmetic exactly.

Latency and throughput
----------------------

The last store read that a level-1 vertical step needs is the HL word that its own unit reads at D + 8, the last of the
unit's four reads. Slot 3 takes the value at D + 12, the horizontal stage at D + 14, and the stage returns the lifted
pair at D + 22. Lane 3 enters the vertical stage at D + 23 and leaves it at D + 31, and the output stage applies the DC
shift and clip in that cycle and loads the group of four columns into its output register at the edge that ends it. The
even line's beat is therefore loaded 23 cycles after the read and the odd line's beat, which leaves next, 24 cycles
after it. The last column group of a line takes the same path, because it reads its mirrored inputs in its own visit.
With the end modes the last group would read nothing and use the reads of the group before it. Even with its visit right
after that group, or with the units of the two groups interleaved step by step, each of its units would be decided at
least four cycles after the unit whose reads it uses, which gives at least 28 cycles on the odd line.

The two vertical flush steps at the bottom of a tile-component consume no row. Their lines are lifted from rows that
were read in an earlier visit or pass, so no read of their own unit bounds them and the latency test does not
measure them. The step
before them reads the last L row (and the last H row for an even height) and is measured like every other.

.. list-table:: Latency of 9/7 level-1 samples without stalls
   :header-rows: 1

   * - testbench
     - worst case
     - notes
   * - latency test of the top (128 x 64 at ``x0`` = 0, 96 x 72 at 240, 240 x 67 at 720, 480 x 36 at 1440)
     - 24 cycles
     - 11,232 beats, each paired with the reads of its own unit; 23 cycles on every even line and 24 on every odd
       line, the same at the last column group and at the last step before the flush
   * - unit testbench, every 9/7 vector set
     - 26 cycles
     - counts two cycles for the output stage, so it runs two cycles above the top; the same at the last column
       group

Both testbenches pair every beat with the reads of its own unit, and their assertions cover every level-1 sample of
the 9/7 sets except the bottom flush steps.

Level work per output sample is 1 + 1/4 + 1/16 + 1/64 + 1/256 = 1.33 unit slots, so at one slot per cycle the unit
reaches at most 1.50 samples per cycle. Lead-in visits, the spacing of level-4 and level-5 units, memory conflicts
and the drains between the sweeps of pass 0 take the rest. The mirrored reads of the last group use the read cycles
that every unit has in its timing, so no decision moves. The unit bench and the workload run of the top take
exactly as many cycles as with the end modes, although the writer loses one store cycle in each level-1 macro for
every step of the last group.

.. list-table:: Unit bench, store always full, output always ready
   :header-rows: 1

   * - tile-component
     - samples per cycle
   * - 480 x 540, 9/7
     - 1.187
   * - 240 x 540, x0 = 240, 9/7
     - 1.163
   * - 240 x 540, x0 = 0, 9/7
     - 1.149
   * - Y, Cb, Cr of a 1080i field (480 x 540 and two 240 x 540)
     - 1.168

Output credits, release and component change
--------------------------------------------

The wavelet pipeline never holds. Once decided, a unit runs to its end at the offsets of the timing table, so
back-pressure from the sample port acts on the decisions alone. The output stage has room for nine column groups
(``OUTPUT_GROUPS``), the one at its port and eight behind it, and the scheduler holds nine credits after reset. A
level-1 unit that emits a group is decided only while a credit is left and takes one. The output stage returns a credit
(``wo_credit``) in the cycle after the last beat of a group has transferred. Every pair that the vertical stage emits
therefore finds room, and no read is issued twice.

A pass starts when every stripe it needs is full. Its stripe slots are released one subband per cycle, starting at
least twelve cycles after the last unit of the pass was decided, which is after the last store read of that unit.
A component ends when the output stage has sent its last beat, which it signals with ``set_release``, and no unit is
in flight. The next component's first pass starts when ``set_wavelet_valid`` is high, after the last store reads of
the one before.
