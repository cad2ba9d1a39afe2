.. ============================================================================
.. runs.rst  Table of the layout runs of xpic
.. ============================================================================

=============
Layout runs
=============

Each run that decided something has its own record in this folder. Slacks are
in ns at ss_100C_1v60 in the functional mode unless the record says otherwise;
hold is at the corner that the record names (route_1 and the sign-off runs:
sign-off's slack check on the routed DEF, hold at ff_n40C_1v95; freeze_1: the
flow's own extraction). DRC counts the router's markers, and for sign-off
runs the kit deck's. Overflow counts global-route tracks over the adjusted
capacity. Route_1 gives the count after the router's repair step. From
freeze_1 on the route stage reports the first global route, before repair,
and the rows freeze_1 to signoff_5 give the 11 gcell edges of that report,
which hold 12 tracks (run congestion_1; 9 tracks after repair). The runs are
listed in the following table.

===================== ========== ============ ========== ======== ========= ======== ====== ============
Run                   Taps       Stage        WNS        TNS      Hold      Overflow DRC    Cell area
                                 reached                                                    (um2)
===================== ========== ============ ========== ======== ========= ======== ====== ============
taps                  7 to 11    synthesis    --         --       --        --       --     see record
place_1               9          placement    +0.584     0        +0.353    not run  --     494,352
place_2               7          placement    +0.544     0        +0.482    not run  --     471,485
route_1               7          GDS          +0.686     0        +0.067    5        0      485,257
signoff_1             7          sign-off     +0.686     0        +0.067    5        14     485,257
freeze_1              7          GDS          +0.412     0        +0.084    11       --     486,523
signoff_2             7          sign-off     +0.691     0        +0.085    11       0      486,523
signoff_3             7          sign-off     +0.691     0        +0.085    11       0      486,523
signoff_4             7          sign-off     +0.691     0        +0.085    11       0      486,523
congestion_1          7          GDS          --         --       --        12       0      486,523
final_1               7 (final)  GDS          +0.254     0        +0.074    49       0      526,024
final_signoff         7 (final)  sign-off     +0.681     0        +0.071    49       0      526,024
final_sign_2          7 (final)  sign-off     +0.683     0        +0.077    49       0      526,260
signoff_5             7          sign-off     +0.691     0        +0.085    11       0      486,523
signoff_6             7          sign-off     +0.691     0        +0.085    12       0      486,523
final_sign_3          7 (final)  sign-off     +0.683     0        +0.077    49       0      526,260
release_1             7          sign-off     +0.691     0        +0.085    12       0      486,523
release_1             7 (final)  sign-off     +0.683     0        +0.077    49       0      526,260
level_model_1         7          model        --         --       --        --       --     --
ci_2                  7          placement    --         --       --        --       --     --
final_congestion_1    7 (final)  GDS          --         --       --        49       0      --
gds_pins_1            7          DRC, LVS     --         --       --        --       0      --
eco1_trial            7          ECO route    +0.133     0        +0.058    --       0      see record
eco1_equiv_1          7          equiv        --         --       --        --       --     --
eco1_equiv_2          7          equiv        --         --       --        --       --     --
gain_edges_seeds      7          bench        --         --       --        --       --     --
handoff_3             7, all     hand-off     --         --       --        --       --     --
eco1_signoff_1        7          sign-off     +0.691     0        +0.085    12       0      486,523
eco1_signoff_1        7 (final)  sign-off     +0.683     0        +0.077    49       0      526,261
eco1_signoff_1        7          ECO sign-off fail       --       --        82       1      --
eco1_signoff_2        7          ECO sign-off +0.381     0        +0.085    82       0      494,906
eco1_signoff_2        7 (final)  ECO sign-off fail       --       --        --       --     --
eco1_signoff_3        7 (final)  ECO sign-off fail       --       --        --       --     --
eco1_signoff_4        7 (final)  ECO sign-off +0.425     0        +0.074    173      0      534,112
eco1_release_1        7          ECO release  +0.381     0        +0.085    82       0      494,906
ci_3                  7, all     placement    --         --       --        --       --     --
eco1_equiv_3          7 (final)  equiv        --         --       --        --       --     --
eco1_equiv_4          7 (final)  equiv        --         --       --        --       --     --
eco1_equiv_5          7 (final)  equiv        --         --       --        --       --     --
eco1_equiv_6          7 (final)  equiv        --         --       --        --       --     --
eco1_equiv_7          7 (final)  equiv        --         --       --        --       --     --
eco1_signoff_5        7          sign-off     +0.691     0        +0.085    12       0      486,523
eco1_signoff_5        7 (final)  sign-off     +0.683     0        +0.077    49       0      526,261
eco1_signoff_5        7          ECO sign-off +0.381     0        +0.085    82       0      494,906
eco1_signoff_5        7 (final)  ECO sign-off +0.425     0        +0.074    173      0      534,112
eco1_release_2        7 (final)  ECO release  +0.425     0        +0.074    173      0      534,112
ci_4                  7, all     placement    --         --       --        --       --     --
level_model_2         7          model        --         --       --        --       --     --
level_model_3         7          model        --         --       --        --       --     --
ci_5                  7, all     placement    --         --       --        --       --     --
eco1_paths            7          reports      +0.381     0        +0.085    --       --     494,906
eco1_paths            7 (final)  reports      +0.425     0        +0.074    --       --     534,112
unloaded_cells_1      7, all     netlist      --         --       --        --       --     see record
cone_proof_1          7 (final)  own proof    --         --       --        --       --     --
floorplan_check_2     7, all     own check    --         --       --        --       --     see record
spare_1               7          spare stage  +0.381     0        +0.085    0        0      498,604
spare_1               7 (final)  spare stage  +0.416     0        +0.074    0        0      537,818
quarter_turn_model_1  7, both    model        --         --       --        --       --     --
quarter_turn_model_2  7          model        --         --       --        --       --     --
eco2_rtl_1            7, both    synthesis    --         --       --        --       --     see record
eco2_1                7          ECO 2 route  -3.403     -6.793   +0.085    0        0      498,604
eco2_1                7 (final)  ECO 2 route  -7.421     -23.49   +0.072    0        0      537,818
w8_frequency_limit    7, ECO     bench        --         --       --        --       --     --
quarter_turn_fault    7, 1.1     bench, fails --         --       --        --       --     --
quarter_turn_bench    7, ECO 2   bench        --         --       --        --       --     --
spare_signoff_1       7          sign-off     +0.381     0        +0.085    --       0      498,604
spare_signoff_2       7          sign-off     +0.381     0        +0.085    --       0      498,604
spare_signoff_3       7 (final)  sign-off     +0.416     0        +0.074    --       0      537,818
eco2_2                7          ECO 2 route  +0.370     0        +0.085    1        0      498,604
eco2_2                7 (final)  ECO 2 route  -2.624     -4.53    +0.070    0        0      537,818
spare_release_1       7          release      +0.381     0        +0.085    --       0      498,604
ci_6                  7, all     placement    --         --       --        --       --     --
eco2_3                7 (final)  ECO 2 trial  -2.201     -4.139   +0.075    --       0      537,818
eco2_signoff_1        7          ECO 2 sign.  +0.370     0        +0.085    --       0      498,604
eco2_signoff_2        7 (final)  ECO 2 sign.  -2.624     -4.53    +0.070    --       0      537,818
ci_7                  7, all     placement    --         --       --        --       --     --
eco2_record_1         7, both    record       +0.370     0        +0.085    --       0      498,604
handoff_4             7, all     hand-off     --         --       --        --       --     --
release_2             7          sign-off     +0.691     0        +0.085    12       0      486,523
release_2             7 (final)  sign-off     +0.683     0        +0.077    49       0      526,261
release_2             7          ECO sign-off +0.381     0        +0.085    82       0      494,906
release_2             7 (final)  ECO sign-off +0.425     0        +0.074    173      0      534,112
release_2             7          sign-off     +0.381     0        +0.085    --       0      498,604
release_2             7 (final)  sign-off     +0.416     0        +0.074    --       0      537,818
release_2             7          ECO 2 sign.  +0.370     0        +0.085    --       0      498,604
release_2             7 (final)  ECO 2 sign.  -2.624     -4.53    +0.070    --       0      537,818
ci_8                  7, all     placement    --         --       --        --       --     --
eco2_clock_slew       7 (final)  ECO 2 trial  --         --       --        --       --     --
quarter_turn_bench_2  7, ECO 2   bench        --         --       --        --       --     --
eco2_findings         7, ECO 2   reports      -2.624     -4.53    +0.070    --       --     --
eco2_4                7          ECO 2 trial  +0.368     0        +0.085    --       0      --
eco2_4                7 (final)  ECO 2 trial  -1.592     -1.592   +0.071    --       0      --
eco2_signoff_3        7 (final)  ECO 2 sign.  -1.592     -1.592   +0.071    --       0      537,818
eco2_record_2         7, ECO 2   record       +0.368     0        +0.085    --       --     --
release_3             7          sign-off     +0.691     0        +0.085    12       0      486,523
release_3             7 (final)  sign-off     +0.683     0        +0.077    49       0      526,261
release_3             7          ECO sign-off +0.381     0        +0.085    82       0      494,906
release_3             7 (final)  ECO sign-off +0.425     0        +0.074    173      0      534,112
release_3             7          sign-off     +0.381     0        +0.085    --       0      498,604
release_3             7 (final)  sign-off     +0.416     0        +0.074    --       0      537,818
release_3             7          ECO 2 sign.  +0.368     0        +0.085    --       0      498,604
release_3             7 (final)  ECO 2 sign.  -1.592     -1.592   +0.071    --       0      537,818
ci_9                  7, all     placement    --         --       --        --       --     --
quarter_sweep_fault   7, ECO 2   own check    --         --       --        --       --     --
handoff_5             7, ECO 2   hand-off     --         --       --        --       --     --
lp_spare_1            7 (final)  route        +0.537     0        +0.100    63       0      531,492
activity_1            7 (final)  RTL workload --         --       --        --       --     --
lp_gates_1            7 (final)  RTL checks   --         --       --        --       --     --
gate_proof_1          7 (final)  module proof --         --       --        --       --     --
lp_bench_1            7 (final)  RTL bench    --         --       --        --       --     --
lp_downsize_1         7 (final)  downsizing   +0.403     0        +0.098    --       0      see record
equiv_retry_1         7 (final)  equivalence  --         --       --        --       --     --
lp_power_1            7 (final)  sign-off     +0.740     0        +0.093    --       0      539,798
lp_signoff_1          7 (final)  sign-off     +0.740     0        +0.093    --       0      539,798
handoff_6             7 (final)  hand-off     --         --       --        --       --     --
ci_10                 7, all     placement    --         --       --        --       --     --
ci_11                 7, all     placement    --         --       --        --       --     --
lp_cts_1              7 (final)  route        +0.386     0        +0.067    66       0      529,196
packer_length_mutant  7 (final)  RTL proof    --         --       --        --       --     --
reader_backlog_1      7, all     RTL check    --         --       --        --       --     --
reader_layout_1       7          route        +0.331     0        +0.086    222      0      499,401
reader_layout_1       7 (final)  route        +0.308     0        +0.082    243      0      543,553
reader_layout_1       7 (final)  route        +0.344     0        +0.066    208      0      546,211
reader_checks_1       7 (final)  RTL checks   --         --       --        --       --     --
reader_trace_1        7, all     RTL bench    --         --       --        --       --     --
reader_signoff_1      7          sign-off     +0.681     0        +0.084    222      0      499,401
reader_signoff_1      7 (final)  sign-off     +0.721     0        +0.087    243      0      543,553
reader_signoff_1      7 (final)  sign-off     +0.701     0        +0.065    208      0      546,211
ci_12                 7, all     placement    --         --       --        --       --     --
lp_reference_2        7 (final)  sign-off     +0.697     0        +0.082    --       --     --
release_4             7          sign-off     +0.681     0        +0.084    222      0      499,401
release_4             7 (final)  sign-off     +0.721     0        +0.087    243      0      543,553
release_4             7 (final)  sign-off     +0.701     0        +0.065    208      0      546,211
handoff_7             7, all     hand-off     --         --       --        --       --     --
===================== ========== ============ ========== ======== ========= ======== ====== ============

The RTL is frozen from the commit that fixed the outline (run freeze_1). The
deskew change before it answered sign-off's rtl check (run signoff_1). From
the freeze on, an RTL change needs a reason from a report, a review row or a
failing test.
