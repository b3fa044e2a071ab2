Register notes
==============

``reg_file`` performs an access in one ``clk`` cycle, the cycle after the bridge has copied the request. Unit events
(errors, counts, the release of a set, ingest finishing a set) arrive as one-cycle pulses in the same domain. Where
an access and an event meet in one cycle, the outcome is fixed as below.

Parameter sets
--------------

The two sets are used in order. The write pointer selects the staged set, the ingest pointer the set of the
tile-component being read from the codestream, and the wavelet pointer the oldest committed set. ``COMMIT`` marks
the staged set committed and moves the write pointer. Ingest takes the set at its pointer when it is committed and
not yet taken, and moves its pointer when the last code-block of that tile-component has been handed over. The
wavelet uses the set at its pointer, and the output stage releases that set in the cycle after the beat with
``m_axis_tlast`` has transferred. The wavelet starts the next tile-component only after the release.

Committing does not clear the staged set. The set that becomes staged still holds the values it had when it was
last committed, so software writes every field of a set before its ``COMMIT``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - write to ``TILE_*`` or ``STEP`` while a tile-component decodes
     - Written to the staged set, which is never a set in use. With both sets committed the write is ignored and
       ``STATUS`` [5] is set.
   * - write to ``TILE_*`` or ``STEP`` in the same cycle as a set release, both sets committed
     - The release is taken first, so the write goes to the released set, which is now staged.
   * - ``COMMIT`` in the same cycle as a set release, both sets committed
     - The release is taken first and the commit succeeds. The newly committed set holds the released set's values
       unless they were rewritten after the release, so software should wait for ``STATUS`` [1:0] below 2 before
       writing the next set.
   * - ``COMMIT`` with both sets committed and no release
     - Ignored, and ``STATUS`` [4] is set.
   * - ``COMMIT`` and ``CLEAR`` in one write
     - The clear acts first, and a refused commit sets ``STATUS`` [4] again.
   * - ``CLEAR`` in the same cycle as a code-block error
     - The error is counted after the clear. ``ERROR_COUNT`` reads 1 (2 when ingest and decoder both report one in
       that cycle) and ``STATUS`` [3] is set.
   * - errors from ingest and from the decoder in one cycle
     - Both are counted, and ``ERROR_COUNT`` stops at 0xFFFF.
   * - read of ``ERROR_COUNT``, ``BLOCK_COUNT`` or ``LINE_COUNT`` in the cycle it changes
     - The value before the change. The read data are taken in one cycle, so they never mix old and new bits.
   * - read of ``STATUS`` while a set is committed or released
     - The value at the start of that cycle.
   * - read of ``TILE_*`` or ``STEP``
     - The staged set, which is the oldest committed set when both sets are committed.

``STATUS`` [2] (busy) is high while any unit is active, and from the cycle in which ingest takes a committed set
until that set is released. ``BLOCK_COUNT`` counts every code-block whose last pair the coefficient writer has taken,
zeroed ones included. ``LINE_COUNT`` counts a line at each ``line_done`` pulse of the output stage.

Register values after a reset
-----------------------------

``rst_n`` clears both sets to zero, all pointers, the status bits and the counters. A register access in flight is
performed after release. ``reg_rst_n`` leaves the registers unchanged. A write whose acknowledge had not yet been
given when ``reg_rst_n`` fell has been performed once or not at all.
