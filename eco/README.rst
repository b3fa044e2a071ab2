Metal-only changes
==================

A metal-only change is made on a release's routed database with its spare cells, and leaves every cell, pin and
base layer of that release in place. Release 1.2.1 added ``ERROR_CAUSE`` (Interface specification, Error cause) to
release 1.2 in this way, and builds from commit ea22b96, where its patch, the base digests of release 1.2 and its
own sign-off configuration are kept. The tree now holds that function in its RTL, so those files have left it. The
scripts of the ECO stage stay for the next metal change, which starts from release 1.6's routed databases, whose
digests are below.

Scripts
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - script
     - step
   * - ``flow/eco_logic.py``
     - takes the cones of the new and changed registers from the synthesized netlist of the patched RTL, cuts them
       at nets of the base netlist with the same function, maps them onto the spare cell types and proves the
       result equal to the patched netlist's next states
   * - ``flow/eco_spares.py``
     - chooses the spares by distance and drive, buffers nets over 600 um, stitches the used flops into ``clk``
       chains and writes the change list
   * - ``flow/eco_route.tcl``
     - applies the change list on the base's routed database, routes the changed nets with every other wire held and
       reports the timing of each mode
   * - ``flow/gds_layers.py``
     - writes the digest of a GDS by layer and compares a GDS with such a digest, counting the changed masks and
       refusing a changed held layer
   * - ``tests/scan/eco_reference.py``
     - writes the capture reference of the scan test, the base netlist with the ECO's scan connections alone

Base digests
------------

The base of the next metal change is release 1.6's routed layout of each outline, as release run R8 built it from
the tree of commit ca891cc with ``make signoff``:

- ``base_1.6.sha256``: the SHA-256 of ``build/layout/final.def``, written by ``sha256sum build/layout/final.def``
  (fe4e8d04...d812477c7).
- ``base_1.6_layers.txt``: the digest of ``build/layout/final.gds`` by layer, written by ``flow/gds_layers.py write
  --names $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --threads 1 --gds build/layout/final.gds``
  with ``--origin`` and ``--out`` (34 layer and purpose lines; its first lines name its origin and the klayout
  version).
- ``base_1.6_compact.sha256`` and ``base_1.6_compact_layers.txt``: the same for the compact derivative's
  ``build/layout_compact/final.def`` (9f694453...7ef89156) and ``final.gds``.

The GDS files themselves have the SHA-256 c6d7b82e...b69b20a7 (base) and eace1424...c0cde70a (compact) in R8. All four files here are generated; their first line says by what. ``make
base-digest`` compares a rebuilt routed DEF with the outline's digest (``OUTLINE=compact`` for the derivative),
``make base-digest-selftest`` sees it refuse a copy with one cell moved by a site, and ``make signoff`` runs both
for each outline. The routing stage of an ECO refuses a base whose DEF differs from the recorded SHA-256, and the
changed masks of the ECO layout are counted against the digest by layer. An ECO configuration of sign-off for either
base does not exist yet; the next metal change writes it with ``[frozen]`` against its base.

Release 1.5's digests (``base_1.5*``, release run R7 of commit 0c60ddd) stay in the tree, outside ``make signoff``
and CI, since the repairs of release 1.6 changed both layouts. They hold for the tree of commit fc556d5, the last
of release 1.5, whose ``make base-digest`` (with ``OUTLINE=compact`` for the derivative) compares a rebuilt DEF with
them; in later trees ``BASE_RELEASE=1.5`` selects them. The bases of releases 1.3 and 1.4 stand in the tree up to commit 12e7466.

Self-tests
----------

Each self-test runs on the routed layout that ``make`` builds, so it needs a full layout run first. None of them is
part of ``make test`` or ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - make target
     - refused input
   * - ``eco-spares-selftest``
     - ``tests/cases/eco/patch_refused_*.tsv``: an unknown cut, more gates of one type than the spares within reach
       hold, and a net that would keep a weak driver over 600 um
   * - ``eco-logic-selftest``
     - the synthesized netlist with one gate changed by ``tests/cases/eco/logic_unrelated_change.sed``, which
       changes the next state of a register outside the expected list
   * - ``eco-route-refusal``
     - ``tests/cases/eco/base_wrong.sha256``, a digest that differs from the routed DEF
   * - ``layers-selftest``
     - ``tests/cases/eco/layers_*``: a changed and a missing held layer, an unparsed digest line and a moved cell,
       against a digest of the build's own GDS, which must also pass a change of Metal2 and Via2 alone

Each case names the message with which it must be refused. The weak driver case and the changed gate depend on the
netlist and the placement, and may need another net or gate after a change of the RTL or the layout.

The next change
---------------

The make rules of release 1.2.1 served that patch alone and are kept in commit ea22b96. The next metal change needs
its own:

- the patch in ``eco/``, applied to a copy of the tree under the build folder, with the copy's design file pointing
  into the copy;
- synthesis of the copy with the block's script, then ``flow/eco_logic.py`` with the registers that the patch adds
  and changes, ``flow/eco_spares.py`` and ``flow/eco_route.tcl`` on the release's routed database with its
  recorded SHA-256, and the GDS and views of the ECO database;
- a sign-off configuration of its own with the same locked limits and a ``[frozen]`` table against the release's
  routed DEF;
- the project's checks on the ECO layout: the cell list, the scan shift and the capture against
  ``tests/scan/eco_reference.py``, the four-state reset run and the latency test of the patched RTL, the spare
  report with the used spares, the pin contract and the changed masks against the digest by layer.
