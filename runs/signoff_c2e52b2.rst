Run signoff_c2e52b2: the whole sign-off of commit c2e52b2
=========================================================

``make signoff`` from a clean clone of commit c2e52b2 (release 1.5 with the
capacitance round of the routed ECO, run top_22), with ``build/`` empty,
in a clone beside the project's home so that ``lock`` compares the locked
files. It ended with exit status 0 after 115 min, with other runs on the
machine. The commit's layouts have no margin repairs (run top_23); its
top is the one that those repairs start from.

Sign-off summary lines::

    figures: bench_frame_cycles=652 bench_skipped_windows=0 synth_cells=20326 die_area_um2=1.1671e+06 core_area_um2=1.15e+06 cell_area_um2=4.1459e+05 wire_length_um=9.6744e+05 power_mw=14.699 period_ns=8.51 setup_slack_ns=0.52399 hold_slack_ns=0.029392 timed_endpoints=14078 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS rssi_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_frame_cycles=652 bench_skipped_windows=0 synth_cells=30505 die_area_um2=8.7817e+06 core_area_um2=8.7369e+06 cell_area_um2=8.1569e+05 wire_length_um=5.1361e+06 power_mw=72.77 period_ns=8.51 setup_slack_ns=0.35 hold_slack_ns=0.032757 timed_endpoints=33939 exceptions=11 excepted_endpoints=2056 max_delays_ns=8.51 clock_register_power_mw=9.4411
    SIGNOFF PASS rssi_mapper: 30 passed; not applicable: frozen, rebuilt, faults, record

Both levels pass. The top's ``electrical`` check, which failed release
1.5's run on one load of 300.3 fF, passes. ``make -k checks`` then passed
every check (scan, four-state, latency, flat timing, IR drop, drain,
resets, boundary, control, equivalence, the formal jobs, power intent,
power breakdown, survivor cases, the accumulate bench at five seeds and
the spare cells). The figures that release 1.5 left open stand as they
were: hold at the fast corner +0.033 ns against +0.056 ns (flat timing
the same), and the least lane budget margin +0.042 ns against +0.066 ns (the reset into
``u_lane0`` at the slow corner; release 1.5: +0.043 ns).

Layout digests (``make layout-sums``)::

    rssi_lane def-sha256 57c38dc3b7083bcccd9bc5696f84cfef0d005e0d2c0b7f613f848654e9c13f1f
    rssi_lane gds-canonical 6d3792517a7a37107219c51370f7c78c080564dc10d21c24aeb6cbd71f626c41
    rssi_mapper def-sha256 fd754f992265123e4f015e83788ca200c0aeafb3ba1876f9ccf9be0dacc919b1
    rssi_mapper gds-canonical 57e5661068d26d71fca03f832dbdf0af2f0cdcbe71e95b2ff4faee74ff7d055e

The lane's digests equal release 1.5's; the top's differ from them, since
the capacitance round changed one cell and routed two nets again.
