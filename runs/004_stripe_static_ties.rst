004: stripe, constraints of the static ties
===========================================

An early sign-off run on the placed stripe (``signoff run --early`` on
``3_4_detail_place.def``, with a configuration and design file made for the
run outside the repository) failed the check of unconstrained inputs::

  FAIL  constrained  18 of 19 items passed
        fail inputs: 2 inputs are cut in every mode (give an asynchronous one a set_max_delay): has_east, has_west

Both ties had a plain false path. They now have a ``set_max_delay`` of one
period with ``-ignore_clock_latency`` and a false path for hold only, in
both modes. The same run then passed ``constrained`` (19 of 19),
``exceptions`` and the tap rule::

  PASS  constrained  19 of 19 items passed, 70 s
          note: timed by set_max_delay alone, with no port budget: has_east, has_west

The ``sdc`` check still failed, only because that configuration had no
``[[timing.port]]`` entries for the partition budgets. The front end's
early run gave the same result. The figures after placement were unchanged
(+29.4 ps setup, +0.4 ps hold).
