Functional ECO build
====================

This build made release 1.1 as an edit of the routed database before it. It
is no longer part of the build or CI: ``hawkhurst_sce`` 1.3 is laid out anew
from the patched sources (``sce/README.rst``), and the edit flow, its
sign-off configuration and its faults run at commit ``4e5cce5``. The patches
themselves are still applied to every configuration's sources.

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
       clocked from the nearest leaf with room and stitched into the
       nearest chain with room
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
to new logic and cost up to 1.2 ns on the ECO's lanes. A register that the
layout dropped because nothing read it is rebuilt only if the new cones read
it.

Equal signatures are only candidates, because random patterns miss a change
that shows on very few of them (ECO 1's exclusion range differs only for
word differences between 2^18 and 3 * 2^17). Both netlists' logic between the
paired registers, SRAMs and ports goes into one miter, and ABC's SAT sweeping
(``&fraig``, ``yosys-abc``) must reduce the XOR of each pair to a constant 0
within 100 conflicts:

* an endpoint that the patch keeps and that is not proved counts as changed,
  and its cone is rebuilt,
* a net of the start that the patch reuses and that is not proved is
  refused, and the patch is built again without it, up to six times.

The bound keeps the patch to logic whose structure matches the new
netlist's closely. With a bound of a million conflicts every kept multiplier
bit was proved, but the sign-off ``equiv`` check could not decide 35 of
them against the resynthesized netlist. With 100, ECO 1 rebuilds 167 kept
registers' cones (multiplier bits of the lanes, for the most part) and
``equiv`` proves every register. An undriven net enters the miter as an
input of its own, so it proves nothing. A prover that stops or writes an output that cannot be read stops
the stage. ``tests/unit/eco_cones`` feeds the stage a change that random
patterns miss (a 32-bit word match) and checks that the endpoint is rebuilt
and the net's reuse refused; the signature-only comparison fails that test.
The ECO's final netlist must still pass sign-off's ``equiv`` and ``rtl``
checks against the new netlist and the patched RTL.

Repair holds every start cell in its first pass, so that the new cells and
buffers take it. A second pass, with no margin, may size start cells where a
path still misses. The start's fillers go back under their own names wherever
their place is still free, and new fillers (``ECO_FILLER_*``) close the gaps
next to the new cells.

A new flop joins the nearest clock leaf that stays within 13 sinks on an x4
leaf buffer and 18 on a larger one, which the release's leaves reach at most
at 13 and 16. In run e01 each new flop took the nearest leaf, and 148 clock
pins reached 101.4 ps of slew at TT. A new flop goes into the chain of
its clock whose length is below the floor of the mean, or once none is, one
above, so the chains stay balanced within one flop. A gate that is not a
buffer and reaches a ``scan_out`` port ends a chain, because repair may have
renamed the flow's ``scan_out_gate``.

The patch cannot add or remove SRAMs or clock gates. If the post-route stage
has to repair, it lays all fill anew, as it does in the release's flow.
