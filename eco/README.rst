Functional ECO build
====================

A functional ECO changes the signed-off macro through patches, not through
the release's own sources. The release's RTL, tests and flow scripts stay as
they are, so ``make`` still rebuilds the release's database exactly, and that
database is the start of the ECO's layout.

Sources and netlist
-------------------

``make eco-source`` copies the project into ``build/eco/src/`` and applies
``eco/patches/*.patch`` to the copy in name order with ``patch -p1``. A patch
that does not apply exactly stops the build.

``make eco-synth`` runs the copy's own ``make synth`` with its build folder in
``build/eco/``, so the ECO's netlist ``build/eco/synth/hawkhurst_sce.v`` and
its side files come from the release's synthesis script and settings.

Layout
------

``make eco-layout`` edits the release's final database in stages. Each stage
writes its database to ``build/eco/db/`` and runs again only when the hash of
its inputs changes, as the release's stages do. Logs are in
``build/eco/logs/``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Result
   * - ``eco-diff``
     - ``flow/eco/cones.py``
     - ``build/eco/diff/report.txt`` (changed, new and removed registers,
       SRAM and clock-gate inputs and outputs) and the patch
   * - ``eco-edit``
     - ``flow/eco/edit.tcl``
     - ``1_edit.odb``: new cones in, dead gates out, new flops scan-swapped,
       clocked from the nearest leaf and stitched into the nearest chain
   * - ``eco-place``
     - ``flow/eco/place.tcl``
     - ``2_place.odb``: new cells spread by the global placer and
       legalized, with every start cell locked
   * - ``eco-repair``
     - ``flow/eco/repair.tcl``
     - ``3_repair.odb``: setup and hold at SS and FF
   * - ``eco-route``
     - ``flow/eco/route.tcl``
     - ``4_route.odb``: incremental global and detailed route, fill
   * - ``eco-post``
     - ``flow/eco.tcl``
     - ``5_route.odb``: the flow's post-route stage, as ``make eco`` runs it
   * - ``eco-final``
     - the flow's final stage and GDS merge, ``flow/eco/changes.py``
     - ``build/eco/final/``: DEF, GDS, database, netlist, SDC, SPEF and
       ``changes.txt``

The comparison pairs registers by name, without the synthesis suffix, and
SRAMs, clock gates and ports by name. It simulates the logic between them on
8,192 random patterns, some biased towards 0 or 1, and an endpoint whose
signature, clock or presence differs has changed. The patch rebuilds only the
cones of changed endpoints from the new netlist, and reuses a net of the
start whose signature is already there only where it lies no deeper, in rough
gate delays, than the new netlist's own. Deeper ones joined old adder chains
to new logic and cost up to 1.2 ns on the ECO's lanes. A register that the layout dropped
because nothing read it is rebuilt only if the new cones read it. Random
signatures can miss a change that shows on very few patterns, so the ECO's
final netlist must pass sign-off's ``equiv`` and ``rtl`` checks against the
new netlist and the patched RTL.

Repair holds every start cell in its first pass, so that the new cells and
buffers take it. A second pass, with no margin, may size start cells where a
path still misses. The start's fillers go back under their own names wherever
their place is still free, and new fillers (``ECO_FILLER_*``) close the gaps
next to the new cells.

The patch cannot add or remove SRAMs or clock gates. If the post-route stage
has to repair, it lays all fill anew, as it does in the release's flow.
