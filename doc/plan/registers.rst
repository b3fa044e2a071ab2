Register notes
==============

``reg_file`` performs an access in one ``clk`` cycle, the cycle after the bridge has copied the request. Unit events
(errors, counts, set release, ingest taking a set) arrive as one-cycle pulses in the same domain. Where an access
and an event meet in one cycle, the outcome is fixed as below, and these outcomes belong in the interface
specification.

Parameter sets
--------------

The two sets are used in order. The write pointer selects the staged set, the ingest pointer the set of the
tile-component being read from the codestream, and the wavelet pointer the oldest committed set. ``COMMIT`` marks
the staged set committed and moves the write pointer. Ingest takes the set at its pointer when it is committed and
not yet taken, and moves its pointer when the last code-block of that tile-component has been handed over. The
wavelet releases the set at its pointer when the last output pair of the tile-component has been accepted.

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
     - written to the staged set, which is never a set in use; with both sets committed the write is ignored and
       ``STATUS`` [5] is set
   * - write to ``TILE_*`` or ``STEP`` in the same cycle as a set release, both sets committed
     - the release is taken first, so the write goes to the released set, which is now staged
   * - ``COMMIT`` in the same cycle as a set release, both sets committed
     - the release is taken first and the commit succeeds; the newly committed set holds the released set's values
       unless they were rewritten after the release, so software should wait for ``STATUS`` [1:0] below 2 before
       writing the next set
   * - ``COMMIT`` with both sets committed and no release
     - ignored, ``STATUS`` [4] is set
   * - ``COMMIT`` and ``CLEAR`` in one write
     - the clear acts first; a refused commit sets ``STATUS`` [4] again
   * - ``CLEAR`` in the same cycle as a code-block error
     - the error is counted after the clear: ``ERROR_COUNT`` reads 1 (2 when ingest and decoder both report one in
       that cycle) and ``STATUS`` [3] is set
   * - errors from ingest and from the decoder in one cycle
     - both are counted; ``ERROR_COUNT`` stops at 0xFFFF
   * - read of ``ERROR_COUNT``, ``BLOCK_COUNT`` or ``LINE_COUNT`` in the cycle it changes
     - the value before the change; the read data are taken in one cycle, so never a mix of old and new bits
   * - read of ``STATUS`` while a set is committed or released
     - the value at the start of that cycle
   * - read of ``TILE_*`` or ``STEP``
     - the staged set; with both sets committed this is the oldest committed set

``STATUS`` [2] (busy) is high while any unit is active, and from the cycle in which ingest takes a committed set
until that set is released. ``BLOCK_COUNT`` counts every code-block written to the stripe store, zeroed ones included.
``LINE_COUNT`` counts lines whose last beat has transferred on the sample port.

Resets
------

``rst_n`` clears both sets to zero, all pointers, the status bits and the counters. A register access in flight is
performed after release. ``reg_rst_n`` leaves the registers unchanged. A write whose acknowledge had not yet been
given when ``reg_rst_n`` fell has been performed once or not at all.
