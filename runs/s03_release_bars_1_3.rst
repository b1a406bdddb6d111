hawkhurst_sce 1.3: the release bars
===================================

``make signoff-sce`` and ``make signoff-lanes3`` side by side, with
``SIGNOFF_FLAGS=--release`` and ``SIGNOFF_JOBS=6`` in the environment, at
commit ``b1d12ef``, on the layouts of run s01. No layout stage ran again.
Without ``--record``, the ``record`` check compared each run's figures with
the rows that run s02 wrote, and the release bars left nothing open.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   PASS  faults       28 of 28 items passed, 431 s
   SIGNOFF PASS hawkhurst_sce: 31 passed; not applicable: frozen, antenna, levels

   PASS  record       17 of 17 items passed, 0 s
   PASS  faults       13 of 13 items passed, 220 s
   SIGNOFF PASS hawkhurst_sce_lanes3: 31 passed; not applicable: frozen, antenna, levels

Every project check passed again on both layouts. The speed grade was not
run with the release bars, since it plants no fault and its views are not
committed. No release was named from this run.
