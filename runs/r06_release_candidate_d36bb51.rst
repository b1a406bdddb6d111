Release candidate at ``d36bb51``
================================

Commit ``d36bb51``, from a fresh clone with an empty ``build/``, by
``env THREADS=8 SIGNOFF_FLAGS=--release make signoff``: release 1.0, ECO 1
on it and ECO 2 (run e04's layout) on ECO 1, each signed off with the
release bars and the project's own checks. Runs e05 and r07 shared the
machine for most of it. It is superseded by run r07, whose commit adds
the hold stage's margin on the paths that ECO 2 touches (``e05``).

* ``hawkhurst_sce``: SIGNOFF PASS (30 checks passed; ``lock``, ``frozen``,
  ``antenna`` and ``levels`` not applicable), 19 of 19 faults caught,
  ``record`` 17 of 17 within 2%.
* ``hawkhurst_sce-eco1``: SIGNOFF PASS (31 passed; ``lock``, ``antenna``
  and ``levels`` not applicable), ``record`` 17 of 17.
* ``hawkhurst_sce-eco2``: SIGNOFF PASS (31 passed; ``lock``, ``antenna``
  and ``levels`` not applicable), ``frozen`` 8 of 8, 3 of 3 faults,
  ``record`` 17 of 17.
* Every own check passed on all three layouts, the tracking cases
  included; ``eco-equivalence``, ``eco2-equivalence`` and
  ``eco2-rtl-equivalence`` passed. ``make`` exited 0 after 7,418 s.

``lock`` is not applicable in a clone that stands where the locked limits
cannot be compared; runs e04 and e05 compared them in the working checkout
and passed.

Run time (s): 1.0's layout stages 137, views 205, sign-off command 1,640,
own checks 33; ECO 1's sources, synthesis, equivalence and layout 153,
views 203, sign-off command 1,717, own checks 77; ECO 2's sources,
synthesis, both equivalences and layout 302, views 322, sign-off command
2,531, own checks 66.

Every figure that ``runs/signoff.csv`` holds at ``d36bb51`` came out the
same to its last written digit: release 1.0's, ECO 1's (run e02, as in
r05) and ECO 2's (run e04).
