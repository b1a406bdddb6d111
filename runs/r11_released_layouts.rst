Released layouts after the speed grade's shared changes
=======================================================

The speed grade changed files that the released configurations also read:
the constraints (the period and budgets set once at the top, same figures),
the synthesis script and its make include (a derate that a configuration
may give, none for these), the Makefile and the ECO copies' file list. Run
r11 rebuilt the four released layouts from a fresh clone of ``539d485``
with an empty ``build/``, at 8 threads, and compared them with release 2.0's
(run r10, fresh clone of ``3e93135``).

.. code-block:: sh

   make signoff-layouts-release     # 896 s: release 1.0, ECO 1 and ECO 2 with their views
   make signoff-layouts-lanes3      # 484 s: the derivative with its views

.. list-table::
   :header-rows: 1

   * - Final DEF
     - SHA-256, runs r10 and r11
     - Equal
   * - ``build/flow/results/asap7/hawkhurst_sce/base/6_final.def`` (1.0)
     - ``ccf61260c204d6b02ae0996a5bf61b2efe7386563607a54071e4e7ea1b24b700``
     - yes
   * - ``build/eco/final/hawkhurst_sce.def`` (1.1)
     - ``970d5d59638b4f86708efd5f05bc8c2621b32e0f15ed3760390eb8c4846b290e``
     - yes
   * - ``build/eco2/final/hawkhurst_sce.def`` (1.2)
     - ``63804f3e157c059df3b85d8ed013e08a49a15a6a13d90695f0bac6d68ccd04df``
     - yes
   * - ``build/lanes3/flow/results/asap7/hawkhurst_sce_lanes3/base/6_final.def``
     - ``6aba2acd9a1c5a082b8cb9815cb700773f998bad5e55688be250826d3a78a4a9``
     - yes

The four abstracts built in r11 equal r10's and the committed ones in
``views/``. Every stage ran again, since the synthesis script and the
constraints are inputs of synthesis, and each came out as before.

Not run in r11: the sign-off runs and own checks of the four
configurations, which read only these layouts and views. The commits after
``539d485`` change the faults lists, the speed grade's patches and
documents, none of which a released layout reads.
