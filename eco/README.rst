Release 1.2.1 patch
===================

Release 1.2.1 adds the read-only register ``ERROR_CAUSE`` at 0x0018 to release 1.2 (``doc/interface.rst``,
Error cause). The tree keeps the RTL, testbench and model of release 1.2. ``error_cause.patch`` holds the change,
and ``make eco-source`` copies ``rtl/``, ``tb/``, ``model/`` and ``design.json`` into ``build/eco/src``, applies the
patch there with ``patch -p1 --fuzz=0`` and points the copy's design file into the copy (``design_paths.py``).
The RTL hunks come first. The rest of the patch changes the testbench, the model and the design file, and adds a
unit testbench of the register file.

Testbench
---------

The patch changes ``tb/tb_htj2k_decoder.sv`` only where the register map changes. Every release 1.2 run keeps its
stimulus and checks, apart from the 0x0018 word in the register map test. The lines below are those of the patched
copy.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - lines
     - change and reason
   * - 6, 207
     - ``CAUSE_CASE_ROOT``: the case of the new run is read from ``tests/cases/bench_1_2_1``, because the release
       1.2 cases are locked with the bench
   * - 15
     - ``FLAG_SWEEP`` marks the tile-component that the sweeps use
   * - 30
     - ``ADDR_ERROR_CAUSE``, the new register
   * - 192 to 202
     - words 29 to 31 of a case record: the class after the tile-component, the input beats up to the end of the
       packet of its first error, and the class of its second error (0 in the release 1.2 cases)
   * - 713, 715 to 716
     - 0x0018 leaves the unmapped addresses and joins the read-only registers, so writes to it are checked as ignored
   * - 723, 734
     - ``ERROR_CAUSE`` reads 0 after reset and after a write
   * - 1007 to 1190
     - run ``error_cause`` (below)
   * - 1207
     - ``+test=error_cause`` selects the run

The copy's ``design.json`` adds ``+test=error_cause`` to the runs and ``tests/cases/bench_1_2_1`` to the bench data.

Run ``error_cause`` has three parts:

- Every tile-component of the case ``error_cause`` is decoded with ``CLEAR`` before it, and ``ERROR_COUNT`` and
  ``ERROR_CAUSE`` are read after it. The case holds the release 1.2 errors case and one more tile-component, and
  together they give all seven classes, which the run checks. ``ERROR_CAUSE`` must then ignore a write, and 0x001C
  must read 0.
- ``CLEAR`` is swept against an error. The last tile-component starts with a dropped packet (class 6) and then a
  bad header with ``s_axis_tlast`` (class 1). After each reset the first packet sets class 6. ``CLEAR`` is then
  started on a ``reg_clk`` edge at a fixed phase after ``clk``, chosen so that it acts the same number of cycles
  later every time, and the second packet starts 0 to 23 cycles after it. ``ERROR_COUNT`` must read 0 or 1,
  ``ERROR_CAUSE`` must be non-zero exactly when ``ERROR_COUNT`` is, with class 1, and the error must stay counted
  from one offset on. A probe on the register file in Verilator showed the error 3 cycles ahead of ``CLEAR`` at
  offset 0, in the same cycle at offset 3 and one cycle more behind it at each later offset.
- ``rst_n`` alone, then ``reg_rst_n`` alone, is asserted 0.7 ns after one of the 12 ``clk`` edges from the one
  that starts the first packet. The same probe showed these to cover the cycles before its error, the cycle of the
  error pulse and the cycles after it. After ``rst_n`` both registers read 0 and the next error sets its class
  again. After ``reg_rst_n`` the error and its class are kept.

Model and cases
---------------

In the patched model, ``stream.error_events`` follows the header checks of the interface specification and gives
the class of every error of a tile-component in the order ingest meets them. ``gen_cases.py`` checks their number
against the errors that each case states and writes words 29 to 31 for the case ``error_cause``. It refuses a
tile-component whose first class would depend on timing (an undecodable code-block ahead of an ingest error). The
case is written into the checkout from its root:

.. code-block:: sh

   make eco-source
   python3 build/eco/src/model/gen_cases.py error_cause

Unit testbench
--------------

No port shows which error comes first when both sources report in one cycle. ``tests/unit/reg_file_cause_tb.sv``
in the copy therefore drives the register file alone. It sets both error inputs and the ingest class in chosen
cycles (each source alone, both in one cycle, one after the other, with ``CLEAR`` in the same cycle and next to it,
during and right after reset). A random sequence of 4000 cycles is then checked against a reference of the
specification's rules. Every check reads ``ERROR_COUNT``, ``ERROR_CAUSE`` and ``STATUS`` through the access port.

``tools/eco_sim.mk`` runs it (``eco-unit``) and shows its refusal of a register file that keeps the ingest's class
when both report (``eco-unit-selftest``, with ``tests/cases/eco/ingest_class_kept.sed``). ``eco-bench`` runs every
run of the copy's design file in the simulator. Each target needs ``make eco-source`` first.
