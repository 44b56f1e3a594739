Runs
====

Each row is one run of the flow that decided something. Slacks are at SS with
the 5% derates, 10% on the macros and the specification's uncertainty. Setup
before the clock tree is with ideal clocks and placement-estimated wires. Hold
is the worst of both modes at the fast corner where sign-off ran, else the
flow's. Overflow counts global-routing edges short of tracks after the last
round, DRC counts router markers, or the sign-off deck's markers where
sign-off ran. A dash is a figure that the run did not record.

===  ======================  ========  ========  =======  ========  =======  =====  ============  ==================================
Run  Stage reached           WNS (ps)  TNS (ps)  Hold     Overflow  DRC      Cells  Area (um2)    Record
===  ======================  ========  ========  =======  ========  =======  =====  ============  ==================================
01   detailed placement      +38.3     0         not run  not run   not run  38253  4789 (synth)  ``01_trial_placement.rst``
02   schedule at placement   +26.7     0         +10.2    not run   not run  --     --            ``02_clock_tree_and_schedule.rst``
03   detailed route failed   --        --        --       0         1003     --     --            ``03_macro_pin_access.rst``
04   detailed route          --        --        --       0         --       --     --            ``04_extraction_and_offsets.rst``
05   final, sign-off         +32.7     0         -131.6   0         688      --     --            ``05_shift_mode_hold.rst``
06   final, sign-off         +34.2     0         +10.7    1         0        44410  5858 (std)    ``06_outline_grid_shift.rst``
07   final, sign-off         +32.1     0         +10.7    1         not run  --     5780 (std)    ``07_alignment_macro_drop.rst``
08   final, sign-off         +34.8     0         +9.9     1         0        --     5623 (std)    ``08_timing_correlation.rst``
09   final, sign-off         +35.1     0         +11.5    1         0        --     5565 (std)    ``09_scan_order_by_clock_net.rst``
10   final, sign-off         +38.9     0         +11.4    1         0        40358  5582 (std)    ``10_clean_checkout_signoff.rst``
11a  final, flow             +27.2     0         +4.4     --        0        --     5502 (std)    ``11_shift_clock_balance.rst``
11b  final, flow             +26.1     0         +4.9     --        0        --     5461 (std)    ``11_shift_clock_balance.rst``
11c  final, flow             +25.0     0         +4.3     1         0        --     5469 (std)    ``11_shift_clock_balance.rst``
11   final, sign-off         +31.2     0         +3.2     1         0        38652  5455 (std)    ``11_shift_clock_balance.rst``
12a  ECO final, flow         +12.8     0         +4.7     --        3        --     --            ``12_saturation_flags_eco.rst``
12b  ECO final, flow         +24.0     0         +4.7     --        0        --     --            ``12_saturation_flags_eco.rst``
12c  ECO final, sign-off     +28.8     0         +7.5     --        0        --     5488 (std)    ``12_saturation_flags_eco.rst``
12   ECO final, sign-off     +29.2     0         +7.5     --        0        39074  5498 (std)    ``12_saturation_flags_eco.rst``
13a  metal final, flow       +11.9     0         +8.0     --        0        --     --            ``13_metal_only_status_fixes.rst``
13   metal final, sign-off   +29.2     0         +7.5     --        0        39074  5498 (std)    ``13_metal_only_status_fixes.rst``
14a  final, sign-off         +13.7     0         +8.6     --        0        40051  5589 (std)    ``14_leakage_revision.rst``
14   final, sign-off         +13.7     0         +8.6     --        0        40051  5589 (std)    ``14_leakage_revision.rst``
15a  global route, flow      +5.2      0         +8.7     --        --       36622  6920 (synth)  ``15_fast_grade_paths.rst``
15b  detailed placement      -11.9     -31.2     not run  not run   not run  --     --            ``15_two_grades.rst``
15c  final, flow (1474)      +10.0     0         +9.4     --        0        --     --            ``15_two_grades.rst``
15c  global route (1228)     -28.7     -28.9     +8.3     --        --       --     --            ``15_two_grades.rst``
15d  final, sign-off (1228)  +13.5     0         +7.7     --        0        40332  5620 (std)    ``15_two_grades.rst``
15d  final, sign-off (1474)  +11.3     0         +6.1     --        0        43817  5965 (std)    ``15_two_grades.rst``
15e  detailed route (1474)   +19.7     0         +10.1    --        5        --     --            ``15_two_grades.rst``
15f  final, flow (1228)      +10.0     0         +8.1     --        0        --     --            ``15_two_grades.rst``
15f  final, flow (1474)      +10.0     0         +8.1     --        0        --     --            ``15_two_grades.rst``
15   final, sign-off (1228)  +11.9     0         +6.8     --        0        40362  5617 (std)    ``15_two_grades.rst``
15   final, sign-off (1474)  +12.7     0         +6.2     --        0        43832  5966 (std)    ``15_two_grades.rst``
16a  synthesis (k4)          --        --        not run  not run   not run  40227  5798 (synth)  ``16_derivative.rst``
16b  bench, model            --        --        --       --        --       --     --            ``16_reset_phases.rst``
16c  final, timing (1228)    +11.9     0         +8.5     --        0        --     --            ``16_hold_correlation.rst``
16c  final, timing (1474)    +12.7     0         +8.0     --        0        --     --            ``16_hold_correlation.rst``
16d  global route (k4)       -22.9     -31.8     +8.1     --        --       --     --            ``16_derivative.rst``
16d  final, sign-off (k4)    +12.8     0         +7.4     --        0        --     --            ``16_derivative.rst``
16e  global route (1228)     +23.5     0         +8.1     --        --       --     --            ``16_derivative.rst``
16e  global route (1474)     +19.1     0         +8.0     --        --       --     --            ``16_derivative.rst``
16e  global route (k4)       -3.6      -4.0      +7.9     0         --       --     --            ``16_derivative.rst``
16e  final, sign-off (k4)    +12.3     0         +8.2     0         0        48701  6775 (std)    ``16_derivative.rst``
16f  global route (k4)       -12.4     -45.1     +8.0     --        --       --     --            ``16_derivative.rst``
16f  final, flow (1228)      +10.0     0         +8.5     --        0        --     --            ``16_derivative.rst``
16f  final, flow (1474)      +10.0     0         +8.1     --        0        --     --            ``16_derivative.rst``
16f  final, flow (k4)        +10.0     0         +8.4     --        0        --     --            ``16_derivative.rst``
16g  final, flow (1228)      +10.0     0         +8.5     --        0        --     --            ``16_derivative.rst``
16g  final, flow (1474)      +10.0     0         +8.1     --        0        --     --            ``16_derivative.rst``
16g  final, flow (k4)        +10.0     0         +8.4     --        0        --     --            ``16_derivative.rst``
16h  final, sign-off (1228)  +13.3     0         +8.3     --        0        40124  5593 (std)    ``16_release.rst``
16h  final, sign-off (1474)  +12.8     0         +7.9     --        0        --     --            ``16_release.rst``
16h  final, sign-off (k4)    +12.2     0         +8.2     --        0        --     --            ``16_release.rst``
16i  final, flow (1474)      +10.0     0         +8.7     --        0        --     --            ``16_release.rst``
16i  final, flow (k4)        +10.0     0         +8.4     --        0        --     --            ``16_release.rst``
16   final, sign-off (1228)  +13.3     0         +8.3     --        0        40124  5593 (std)    ``16_release.rst``
16   final, sign-off (1474)  +11.8     0         +7.9     --        0        43481  5915 (std)    ``16_release.rst``
16   final, sign-off (k4)    +10.4     0         +8.3     --        0        48724  6788 (std)    ``16_release.rst``
16j  final, flow (k4)        --        --        --       --        0        --     --            ``16_release.rst``
16k  leakage failed (1474)   +9.9      0         --       --        --       --     --            ``16_release.rst``
17a  schedule stage (k4)     --        --        --       --        --       --     --            ``17_clock_pin_slew.rst``
17b  final, flow (1474)      +9.7      0         +9.0     --        0        --     --            ``17_correlation.rst``
17b  final, flow (k4)        +10.0     0         +8.2     --        0        --     --            ``17_correlation.rst``
17c  final, sign-off (1228)  +10.0     0         +8.5     --        0        --     --            ``17_correlation.rst``
17c  final, sign-off (1474)  +10.0     0         +8.1     --        0        --     --            ``17_correlation.rst``
17c  final, sign-off (k4)    +10.0     0         +8.0     --        0        --     --            ``17_correlation.rst``
17d  bench, three designs    --        --        --       --        --       --     --            ``17_derivative_tests.rst``
17e  schedule stage (k4)     +22.0     0         +8.1     --        --       --     --            ``17_write_controls.rst``
17f  faults failed (1228)    +10.0     0         +8.5     --        0        40232  5603 (std)    ``17_release.rst``
17   final, sign-off (1228)  +10.0     0         +8.5     --        0        40232  5603 (std)    ``17_release.rst``
17   final, sign-off (1474)  +10.0     0         +8.1     --        0        43186  5903 (std)    ``17_release.rst``
17   final, sign-off (k4)    +10.0     0         +8.0     --        0        48945  6777 (std)    ``17_release.rst``
18a  bench, three designs    --        --        --       --        --       --     --            ``18_port_mend.rst``
18b  final, sign-off (1228)  +10.0     0         +8.6     --        0        --     --            ``18_port_mend.rst``
18c  leakage failed (1474)   +5.4      0         --       --        --       --     --            ``18_port_mend.rst``
18c  leakage failed (k4)     +5.6      0         --       --        --       --     --            ``18_port_mend.rst``
18d  final, sign-off (1228)  +10.0     0         +8.6     --        0        --     --            ``18_port_mend.rst``
18d  final, sign-off (1474)  +10.0     0         +8.2     --        0        --     --            ``18_port_mend.rst``
18d  final, sign-off (k4)    +10.0     0         +8.3     --        0        --     --            ``18_port_mend.rst``
18e  final, sign-off (1228)  +10.0     0         +8.6     --        0        --     --            ``18_port_mend.rst``
18e  final, sign-off (1474)  +10.0     0         +8.0     --        0        --     --            ``18_port_mend.rst``
18e  final, sign-off (k4)    +10.0     0         +8.7     --        0        --     --            ``18_port_mend.rst``
18   final, sign-off (1228)  +10.0     0         +8.6     --        0        40338  5620 (std)    ``18_release.rst``
18   final, sign-off (1474)  +10.0     0         +8.0     --        0        44405  5972 (std)    ``18_release.rst``
18   final, sign-off (k4)    +10.0     0         +8.7     --        0        49787  6880 (std)    ``18_release.rst``
===  ======================  ========  ========  =======  ========  =======  =====  ============  ==================================
