top-b1: the top on the moved partition budgets (trial)
=====================================================

A trial of the partition budgets of commit d540c41 (north and modulator
outputs 600 ps and a 35 ps hold time, modulator inputs 15 ps early) before
the partition was rebuilt with them. It is a diagnostic run and signs
nothing off.

The routed partition of run hs-e2 stood in for the rebuilt one. Its final
SDC, which the views step reads for the port budgets, was edited by hand to
the new budgets (197 port delays), the partition's views and budget views
were written again from it, and the top was built from synthesis to GDS on
them at 6 threads, in a copy of run top-r9's build. The partition's own
sign-off on these budgets (hs-e2 layout, head's SDC) missed hold by 0.3 ps
at ``mod_smp_data[12]``, which the rebuild's hold repair is there to close.

Hold buffers
------------

The top's hold repair after the tree, on the same budget views apart from
the moved budgets::

    top-r9 budgets:  Inserted 406 hold buffers.  Inserted 404 hold buffers.
    moved budgets:   Inserted 411 hold buffers.  Inserted 8 hold buffers.

``scripts/cell_mix.py`` on the routed top gives 394 hold buffers, 5.60% of
the cell area, against 777 and 11.72% in run top-r9. The modulator output
ports no longer take the hold delay of the partition's zero minimum.

Timing and budgets
------------------

``signoff run signoff/bohol_hbf.toml --only timing`` on the routed top gave
+24.8 ps of setup at SS and +1.7 ps of hold at FF. ``scripts/flat_correlation.py``
on that run and the partition's trial sign-off:

===========  ======  ===========  ===========  ==========================
group        budget  top-r9 used  top-b1 used  verdict (top-b1)
===========  ======  ===========  ===========  ==========================
north out    600     544.1        610.0        over by 10.0 (``cfg_rvalid``)
mod in       500     489.5        497.8        within
mod in hold  -15     -2.0         -5.0         within
mod out      600     534.5        488.3        within
north in     500     475.6        472.2        within
lane out     1050    1039.1       1039.2       within
===========  ======  ===========  ===========  ==========================

(top-r9's budgets were 500 ps and a minimum of 0 on the north and modulator
ports.) Two failures are left. The north outputs need 623.5 ps outside, and
the top's side took 10 ps more than the budget, since the top's setup repair
after the tree stalls on the modulator inputs, which the budget views show
58 ps short at that stage while the flat run finds them within their
budget. The budget views stack the top's clock derates on both sides of the
partition pin, which the flat run's account from the mean arrivals does not.
And in shift mode the modulator inputs' minimum is still 0, so the same
strip that meets the functional -15 ps is 5.0 ps under it there.

A second ECO that timed the slow corner through the budget views, so that
its setup swaps would follow the budgets, found 105 endpoints under 2 ps
(worst -26.7 ps). It left 44 of them (worst -19.7 ps) and made its own
hold figure at FF worse, -15.1 against -13.4 ps. It was stopped and is not part of the flow.

What this leaves for the next partition build: the shift-mode minimums
equal to the functional ones, and budget views that count the top's clock
derates as the flat run does, or a wider north output budget.
