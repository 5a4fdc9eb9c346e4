signoff-28: release 2.1 rebuilt and signed off from the head
=============================================================

``make signoff-21 THREADS=6 SIGNOFF_JOBS=6`` in the working tree at commit ``41ccc9d`` rebuilt the
2.0 and 2.1 layouts to their checksums with the head's flow::

    release 2.0: 65bb305bed437b83..., the 2.0 layout
    release 2.1: d47c43b7d4e1bf1a..., the 2.1 layout

and ran the 2.1 configuration as released (``signoff/scu_900_21.toml``, RTL from
``eco/rtl21.patch``). That run passed every check but the record, which failed because
``runs/signoff.csv`` had no rows for the configuration's name: they were recorded as ``scu_900``
until 2.2 took that name. ``signoff run signoff/scu_900_21.toml --record -j 6`` then gave::

    PASS  frozen       14 of 14 items passed, 248 s
    PASS  slack        36 of 36 items passed, 303 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       6 of 6 items passed, 162 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=60.382 period_ns=1.111 setup_slack_ns=0.03269 hold_slack_ns=0.008032 ...
    SIGNOFF PASS scu_900_21: 30 passed; not applicable: antenna, rebuilt, levels, record

in 1,706 s, with the figures of signoff-22. ``runs/signoff.csv`` took them as ``scu_900_21``. The
same target's own checks passed: the 2.1 crossing report (+22.7 ps of hold with the clock pins
50 ps apart), its power breakdown (32.820 mW) and a parent built for 2.1 timed with the 2.2 views
of that time (worst +53.4, +33.5 and +20.5 ps at SS, TT and FF).
