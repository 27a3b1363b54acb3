Early sign-off of the placed levels
===================================

``make early-tile`` and ``make early-top`` run the sign-off command's early
checks (lock, constraints, exceptions, taps) on each level's placed DEF.

The first tile run failed the port budgets of the scan pins:

.. code-block:: text

   FAIL  sdc  18 of 20 items passed
     fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more:
       [0, 0.3388] ns as written at SS (min at most 0, max at least 0.45)

The tile's own budget list gave ``*`` 450 ps ahead of ``scan_*`` at 40%, and
the first entry that matches binds. We put the scan entry first. The next
runs of both levels failed the exceptions check, because the two
``set_case_analysis`` lines of the mode had no written reason. Each now has
one.

===========  =====================  =====================
Level        First run              Last run
===========  =====================  =====================
mlse_tile    FAIL (sdc)             PARTIAL, 5 of 5 passed
nebo_mlse    FAIL (exceptions)      PARTIAL, 5 of 5 passed
===========  =====================  =====================

PARTIAL is the best verdict of an early run. The top's run notes that
``rst_n`` is timed by ``set_max_delay`` alone, as intended. The crossing check
on the placed top (``--only crossings -D stage=place``) passed with the
register-port crossings named by their registers, after the shift-mode entry
for the reset pins was dropped: sign-off does not search the shift mode.
