Views
-----

The macro is handed over as the files below. ``make views`` writes them
into ``build/views/`` from the final database (``6_final``), and runs the
flow's stages first only where their inputs have changed.

.. list-table::
   :header-rows: 1
   :widths: 28 42 15 15

   * - File
     - Contents
     - Corner
     - Mode
   * - ``hawkhurst_sce.gds``
     - layout, merged with the standard cells' GDS
     - 
     - 
   * - ``hawkhurst_sce.lef``
     - abstract: outline, 291 signal pins, ``VDD`` and ``VSS`` on the M9
       straps and the M6 and M8 strap ends at the west and east edges,
       obstructions by layer
     - 
     - 
   * - ``hawkhurst_sce_ss_0p63v_100c.lib``
     - timing model
     - SS, 0.63 V, 100 C
     - see below
   * - ``hawkhurst_sce_tt_0p70v_25c.lib``
     - timing model
     - TT, 0.70 V, 25 C
     - see below
   * - ``hawkhurst_sce_ff_0p77v_0c.lib``
     - timing model
     - FF, 0.77 V, 0 C
     - see below
   * - ``hawkhurst_sce.v``
     - final netlist, flat, without physical-only cells
     - 
     - 
   * - ``hawkhurst_sce.spef``
     - parasitics of every routed signal net
     - nominal RC, for SS, TT and FF
     - 
   * - ``hawkhurst_sce_func.sdc``
     - constraints, standing alone
     - setup at SS, hold at FF
     - ``func``
   * - ``hawkhurst_sce_shift.sdc``
     - constraints, standing alone
     - setup at SS, hold at FF
     - ``shift``
   * - ``hawkhurst_sce_pins.cfg``
     - pin order: edge, layer, span and order of every port, as the
       floorplan placed them (a copy of ``flow/pins.cfg``)
     - 
     - 

The abstract and the three timing models are also committed in ``views/``.
Sign-off's ``rebuilt`` check holds them equal to the ones that
``make views`` builds, so a flow change that moves them fails sign-off
until they are renewed.

Parasitics
~~~~~~~~~~

Sign-off extracts SS, TT and FF with the same rules, since the kit has one
set of extraction rules (``rcx_patterns.rules``), and its three SPEF files
are identical to the byte. One SPEF therefore serves every corner: it is the
kit's nominal RC, and the PVT corner comes from the Liberty that it is read
with. ``make views`` extracts it from the final DEF with the same extractor,
rules and via resistances as sign-off, and the file differs from sign-off's
only in its date line.

Constraints
~~~~~~~~~~~

Each SDC needs no other file. It holds the clocks (propagated), the derates,
the port drivers and loads, the mode's case analysis, the port budgets and
the exceptions as sign-off timed them, with their reasons, in ps and fF.
``flow/views/write_sdc.tcl`` writes it from ``constraints/``.

The port budgets count from the mean clock arrival at the registers of the
routed tree, and the SDC gives them as numbers. A ``-max`` delay takes the
late arrival at SS, and a ``-min`` delay the early arrival at FF, each at
the register nearest that corner's mean. The files therefore time setup at
SS and hold at FF as sign-off did. At the other corners the port paths are
off by the difference of the tree's arrival between corners: on the r02
layout, the ``func`` file gives an input hold slack of -56.9 ps at SS, where
sign-off has +20.5 ps, and a setup slack of 218.5 ps at FF, where sign-off
has 287.1 ps. Each file's header lists the early and late arrival of both
clocks at SS and FF, from which the budgets can be moved to another corner.

``make views-check`` reads each SDC with the netlist and the SPEF in a
fresh session and compares its worst slack with the last sign-off run. It
fails beyond 1 ps. On the r02 layout:

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Views (ps)
     - Sign-off (ps)
   * - ``func``
     - setup at SS
     - 40.97
     - 41.02
   * - ``func``
     - hold at FF
     - 4.30
     - 4.31
   * - ``shift``
     - setup at SS
     - 113.26
     - 113.21
   * - ``shift``
     - hold at FF
     - 4.30
     - 4.31

The largest difference was 0.63 ps, at the output ports in ``shift`` hold
at FF. The two timers pick different registers of nearly the same middle
arrival as the nearest to the mean, and their early arrivals differ by that
much.

What the timing models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each model is written in a session of its own, from the flow's constraints
without ``set_driving_cell``, so that the chip's own driver is not counted
twice. Each holds the clock insertion delay of its corner, setup and hold
with the 5% derate, and clock-to-output delays without it. They leave out
the following:

* The SRAMs have a typical view only. The SS and FF models read it with
  twice the derate, so every figure of a path that touches an SRAM is an
  estimate.
* ``rst_n`` and ``apb_rst_n`` are asynchronous. Inside the block they are
  bounded by a maximum delay of 943 ps to the reset synchronizers, with no
  hold check, which a model cannot hold. The setup arcs that the models
  carry for them come from the ``test_mode`` bypass and do not time the
  reset in functional use, so the chip treats both as asynchronous inputs.
  The Liberty agreement check leaves them out.
* The flow's constraints leave ``scan_en`` and ``test_mode`` free, so the
  models carry the scan paths (``scan_in`` setup and hold, ``scan_out`` from
  the clocks and from ``test_mode``) beside the functional ones, without
  case analysis. The SDCs hold both ports by case analysis (0 in ``func``,
  1 in ``shift``), and the chip should hold them the same way at the
  instance.
* The bounds between ``clk`` and ``apb_clk`` (943 ps, hold removed) lie
  inside the block and reach no port, so the models do not carry them.
* The clock uncertainty is left to the chip, which applies it once for the
  whole path.

The three SRAM cells are empty in the GDS, because the kit's SRAMs have an
abstract and a timing view only. The chip's stream-out must supply their
layout.
