model-2: two chips with roots on both, and the step tag's wrap
==============================================================

A second review of the plan brought two multi-chip cases (design review R16
and R17). Both were put into the protocol models, each with the variant
that breaks its rule, and the rules into the reference model::

    make model MODEL_BUILD=build/model_chips
    make model-mutants MODEL_BUILD=build/model_chips
    python3 -m pytest -q tests

The message model now gives each group its own root chip. ``LOWER_ROOTS``
sets how many groups are rooted on the lower chip, and ``CYCLIC_ROOTS``
lets the upper chip drive them too, so that partials go up in both
directions. A new model, ``nrx_steps.m``, has a root chip and two children
with 2-bit step tags.

=====================  ==========  ===========  ==========================================
Run                    States      Time         Result
=====================  ==========  ===========  ==========================================
``messages``           202,662     19 s         passes, as before the change
``messages_data``      2,587,538   191 s        passes
``messages_mixed``     263,990     28 s         passes: five groups, roots on both chips in
                                                one up order
``messages_cyclic``    -           -            deadlock at four groups, each chip's up
                                                return queue holding a partial for the other
``steps``              240         0 s          passes with the system step barrier
``steps_own``          -           -            false ``step_done``: the early child
                                                completes g for steps 0 to 4 while h waits
``steps_hold``         -           -            deadlock when the root's link layer holds
                                                the early words
``lane``               2,647,653   208 s        passes
``lane_finals``        1,749,120   134 s        passes
=====================  ==========  ===========  ==========================================

At three groups the cyclic variant finds no deadlock (157,104 states, 14 s,
run by hand), so four is the smallest size; six groups with the rule took
244 s and were left out for the five-minute bound. Both ``make`` runs ran
side by side at two threads each, 1,259 s and 992 s, most of it compiling
the generated C. With two threads the state at which a broken variant fails
changes from run to run.

The reference model's ``System`` checks the up order (a cycle of up links,
a group with no single root, or a driver with no chip above it is refused)
and the system step barrier; 55 tests pass, among them one that plays the
early child with and without the barrier. Final words now go only to the
children that drive the group, which leaves the generated cases unchanged.
