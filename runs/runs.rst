Runs
====

Each row is one run of the flow that decided something. Slack is at the
slow corner (SS, 0.63 V, 100 C) on core_clk, from the flow's own report at
the stage reached, and rests on the typical-only register file views, so it
is an estimate until sign-off. A dash means that the stage did not produce
the figure.

==========================  =======  ===============  ========  ==========  ======  ========  =====  ============
Run                         P        Stage reached    WNS (ps)  TNS (ps)    Hold    Overflow  DRC    Cell area
==========================  =======  ===============  ========  ==========  ======  ========  =====  ============
die_edge_rails              dev      floorplan        -         -           -       -         -      -
placer_divergence_guides    dev      global place     -         -           -       -         -      -
merged_synchronizers        dev      synthesis        -         -           -       -         -      -
scan_swap_lost_exceptions   dev      floorplan        -         -           -       -         -      -
unconstrained_resets        dev      global place     -         -           -       -         -      -
first_full_placement        8        global place     -17.5     -43.6       -       -         -      13,036 um2
symbols_per_cycle           6, 8     synthesis        -         -           -       -         -      11,538 um2
placement_p6                6        detailed place   -67.0     -5,790      -       -         -      11,537 um2
gearbox_timing              6        detailed place   -1.0      -1.0        -       -         -      11,528 um2
first_clock_trees           6        clock tree       +2.3      0           +7.8    -         -      11,906 um2
first_global_route          6        global route     +0.1      0           +10.0   0         -      11,919 um2
first_detailed_route        6        route, stopped   -         -           -       -         5,241  11,919 um2
first_routed_pass           6        GDS, sign-off    -37.5     -414.6      +0.3    0         0      11,538 um2
second_routed_pass          6        route, sign-off  -41.7     -514.8      -0.8    0         0      11,538 um2
second_pass_eco             6        ECO, sign-off    -14.4     -45.1       +5.6    0         24372  11,538 um2
register_names              6        synthesis        -         -           -       -         -      11,556 um2
macro_straps                6        IR trial         -         -           -       -         -      -
eco_route_patches           6        ECO, sign-off    -14.4     -45.1       +5.6    0         0      11,538 um2
third_routed_pass           6        swap, sign-off   +8.3      0           +9.1    0         0      11,556 um2
reset_sweeps                6        RTL bench        -         -           -       -         -      -
clock_tree_detours          6        route, rebuilt   +1.5      -           -       0         -      11,556 um2
clock_attempt_walls         6        global route     +40.0     -           +9.1    0         -      11,556 um2
clock_attempt_slvt          6        clock tree       +40.2     -           +9.5    -         -      11,556 um2
clock_attempt_distance      6        clock tree       +40.2     -           +9.5    -         -      11,556 um2
handoff_views               6        views, base      +1.5      -           -26.7   0         0      11,556 um2
release_candidate           6        swap, sign-off   +10.0     0           +6.2    0         0      11,428 um2
release_candidate_2         6        swap, sign-off   +13.3     0           +6.8    0         0      11,428 um2
release_candidate_3         6        swap, sign-off   +13.3     0           +6.8    0         0      11,428 um2
spare_cells                 6        global route     +40.2     -           +7.5    0         -      11,483 um2
release_candidate_4         6        swap, sign-off   +17.9     0           +8.5    0         0      11,483 um2
release_1_2                 6        swap, sign-off   +17.9     0           +8.5    0         0      11,483 um2
metal_eco_trial             6        metal ECO        +17.9     0           -       -         111    11,483 um2
metal_eco_held_nets         6        metal ECO        +17.9     0           +8.5    -         0      11,483 um2
release_1_3_candidate       6        ECO, sign-off    +17.9     0           +8.5    -         0      11,483 um2
release_1_3                 6        ECO, sign-off    +17.9     0           +8.5    -         0      11,483 um2
release_1_4_sources         6        swap             +7.3      0           +7.0    0         0      11,546 um2
release_1_4_candidate       6        repair           +7.3      0           +7.0    0         0      11,546 um2
release_1_4                 6        repair           +7.3      0           +7.0    0         0      11,546 um2
==========================  =======  ===============  ========  ==========  ======  ========  =====  ============

Hold is the worst hold slack over both corners (the fast corner binds).
The DRC count of the stopped route is the router's count in its first pass.
"dev" is a development netlist used to bring the hooks up while the units
were written. Cell area is the standard-cell area after synthesis.
The release_candidate_2 row is the final block of a clean run at aa724e0
through its ECO, with the swap stage of 313108b run on a copy of its build
(run record Second release-candidate run).
The release_candidate_3 row is the release run, one clean ``make signoff``
at 95c4406 from synthesis to the hand-off views (run record Third
release-candidate run).
The spare_cells row is the block with the final spare mix and the skew
schedule of cf60c8a, taken to global route (hold after the tree's repair);
the block with the first mix was routed in detail with no violation and
+9.8 ps of setup slack before its ECO (run record Spare cells and revision
register).
The release_candidate_4 row is the first whole run of release 1.2, one
``make signoff SIGNOFF_ARGS=--record`` on a clean clone at f5b8175 from
synthesis to the hand-off views, with the lock beside it (run record Fourth
release-candidate run). Its views are the delivered ones.
The release_1_2 row is release 1.2's release run, one ``make signoff`` on a
clean clone at a263882 from synthesis to the checked views, with the lock
beside it and the delivered views compared (run record Release run of
release 1.2). Every figure equals the release_candidate_4 row's.
The metal_eco_trial row is the metal-only ECO stage on the fourth release
candidate's block with one revision bit moved to its partner; its DRC count
is the router's, 111 markers that come from the clock nets' dropped taper
flags, not from the geometry, and its hold was not reported (run record
Metal-only ECO trial).
The metal_eco_held_nets row is the metal-only ECO stage with every untouched
net held as fixed wiring, on release 1.2's block with the same change; its
DRC count is the sign-off routing check's, and its hold is sign-off's at FF
(run record Metal-only ECO with held nets).
The release_1_3_candidate row is the lock_lost change, release 1.3's
metal-only change, made by the metal-only stage in two routing rounds on
release 1.2's block from its release run and judged by the change's own
sign-off configuration; slack and hold are sign-off's, and its DRC count is
the sign-off routing check's (run record Release 1.3 candidate).
The release_1_3 row is release 1.3's release run, one ``make signoff`` on a
clean clone at 94e7615 that built release 1.2's block again and then the
lock_lost change on it; its figures are the change's, from its sign-off run
(run record Release run of release 1.3).
The release_1_4_sources row is release 1.4's first layout at 9a6ce71, from
synthesis through the swap stage, with the flow's own figures of the
final block; the hand-off views and sign-off are still to come (run
record Release 1.4 sources and first layout).
The release_1_4_candidate row is release 1.4's release-candidate run, one
``make signoff SIGNOFF_ARGS=--record`` on a clean clone at 2a1a782 through
the swap stage, then the route repair stage (b17e7b6) and a second sign-off
on the repaired block with its views delivered; slack and hold are
sign-off's, and its DRC count is the sign-off routing check's, which found
one marker on the swap block and none after the repair (run record Release
1.4 candidate).
The release_1_4 row is release 1.4's release run, one ``make signoff`` on a
clean clone at 94ac55f from synthesis through the repair stage to the
checked views, with no step by hand; slack and hold are sign-off's, its DRC
count is the sign-off routing check's, and every figure equals the
release_1_4_candidate row's (run record Release run of release 1.4).
