.. ============================================================================
.. 14_top_paths.rst  Routed wire, delay and slack of the top's paths by class
.. ============================================================================

=================================================================
Run 14: routed wire, delay and slack of the top's paths by class
=================================================================

The plan gave the ring hops' lengths at the planning estimate and left the
routed lengths, delays and slack of the top's paths to a routed top
(doc/plan.rst, sections 6.4 and 8.2). ``make top-paths-ostracod_arb`` and
``top-paths-ostracod_arb_eco`` (mk/top_paths.mk, scripts/top_paths.tcl) time
each finished top at SS with the stop's timing views that its layout read,
the port budgets at the revision's period, and sign-off's extraction of that
top (the base's as the ECO stage extracts it, ``eco/signoff_base``, and the
ECO's final one). For each class of path that crosses a stop's edge they give
the number of paths (the worst to each end), the worst setup slack, and the
path with the longest routed wire, its wire and its delay. A path's top part
runs from the stop's output pin, the top register's output or the input port
to the stop's input pin, the top register's data pin or the output port; its
wire is the routed length of the nets along it, and its delay the late
arrival at its end less that at its start, repeaters and any hold buffers on
it included.

1 Run
=====

Both targets ran at commit 8c1df05 with ``TOP_PATHS_FROM`` set to the build
of the release run (commit 64a61d7, runs/make_signoff_64a61d7.rst), whose
databases were not rebuilt, and ended with status 0. Each session took about
4 seconds. With the base database's path given as a folder that does not
exist, the target failed at once (``FAIL: .../final.odb is missing``).

1.1 Ring hops
-------------

Each hop has 140 data paths (flit, route, valid and channel bits) and 4
credit paths back. The figures are the data paths' longest wire and its
delay, and the worst slack of data and credit paths together.

========================  =========  ======================  ============  ==========  ==================  =================
Hop                       Direction  Stops                   Longest wire  Its delay   Worst slack, base   Worst slack, ECO
                                                             (um)          (ps, base)  at 869.5 ps (ps)    at 833 ps (ps)
========================  =========  ======================  ============  ==========  ==================  =================
W0 to W1                  cw         u_stop0 to u_stop1      176.5         150.2       345.6               311.3
                          ccw        u_stop1 to u_stop0      69.7          19.3        300.7               265.5
W1 to W3                  cw         u_stop1 to u_stop2      311.0         143.1       238.2               206.0
                          ccw        u_stop2 to u_stop1      207.0         198.5       303.5               270.3
W3 to W4                  cw / ccw   u_stop2, u_stop3        12.4 / 12.1   1.0 / 0.7   476.3               441.7
W4 to W5                  cw / ccw   u_stop3, u_stop4        12.4 / 12.1   0.4 / 0.7   478.1               442.4
W5 to E2 (notch)          cw         u_stop4 to u_stop5      750.7         371.1       90.4                54.4
                          ccw        u_stop5 to u_stop4      746.7         406.1       81.0                45.7
E2 to E1                  cw / ccw   u_stop5, u_stop6        12.5 / 12.5   0.4 / 0.4   466.0               431.3
E1 to E0                  cw / ccw   u_stop6, u_stop7        12.4 / 12.1   29.8 / 0.9  475.4               440.3
E0 to W0 (dateline)       cw         u_stop7 to u_stop0      403.4         343.5       163.8               121.8
                          ccw        u_stop0 to u_stop7      314.3         242.2       210.1               173.1
========================  =========  ======================  ============  ==========  ==================  =================

For the pairs of neighbours in one column the worst slack is that of both
directions. The worst of all is the notch hop's counter-clockwise credit,
``u_stop4/ring_ccw_in_credit[0]`` to ``u_stop5/ring_ccw_out_credit[0]``: 629.9
um of wire, 281.8 ps, 81.0 ps of slack at 869.5 ps and 45.7 ps at 833 ps. The
longest notch wire is the clockwise ``ring_cw_out_route[6]``; the ECO's
figures of it are 750.0 um and 378.5 ps. A short hop whose delay exceeds its
wire's carries hold buffers: the W0 to W1 counter-clockwise credit
``u_stop0/ring_ccw_in_credit[1]``, 204.3 ps over 65.9 um, runs through eight
(``hold70210`` to ``hold70217``), and E1 to E0 clockwise
``ring_cw_out_flit[9]``, 29.8 ps over 12.4 um, through one (``hold69653``),
as ``report_checks`` on the same session lists them.

1.2 Host ports, W1's vault ports, settings and reset
----------------------------------------------------

==============================  =====  ============  ==========  ==========  ==================  =================
Class                           Paths  Longest wire  Its delay   Its delay   Worst slack, base   Worst slack, ECO
                                       (um)          (ps, base)  (ps, ECO)   at 869.5 ps (ps)    at 833 ps (ps)
==============================  =====  ============  ==========  ==========  ==================  =================
Host ports (``host_*``)         4,756  610.9         390.0       411.0       73.5                21.2
W1's vault ports (``u_stop1``)  520    286.3         254.7       254.3       15.1                11.4
Settings and reset              336    854.0         455.0       455.8       82.1                47.8
==============================  =====  ============  ==========  ==========  ==================  =================

The longest wires are: for the host ports, the top's reset register
``u_reset.reset_n`` to ``u_stop7/host_rsp_ready``; for W1's vault ports, the
east-edge port ``vault2_rsp_flit[117]`` to ``u_stop1/vault0_rsp_flit[117]``;
for settings
and reset, ``u_config_registers.weight_window[8]`` to
``u_stop1/ctl_weight_window[8]``.

2 Reading
=========

- The planning estimate put the notch hop at about 550 um clockwise and 467
  um counter-clockwise along channel centres, with each bus at the middle of
  its span (doc/plan.rst, section 6.4). Routed, the worst bit of the notch
  hop runs 750.7 and 746.7 um, since the bus spreads over the stops' sides
  and turns through the strip under the notch. Its 371 to 406 ps at SS is
  about 0.5 to 0.55 ps per um, against the planning rate of 0.6. The share
  that the plan gives the top's wire, 45% of the period (391 ps at 869.5 ps,
  375 ps at 833 ps), holds for the clockwise data at 869.5 ps (371.1 ps);
  the counter-clockwise data takes 406.1 ps, and the ECO's 378.5 and 412.5
  ps exceed it at 833 ps. The hop still meets setup with 54.4 and 58.6 ps at
  833 ps, so the stops' own output and input parts take less than their
  shares.
- Every path class meets setup at SS at both periods with the stop's views
  and sign-off's extraction. The W1 vault ports have the least room (15.1
  and 11.4 ps); their budgets scale with the period, so the faster clock
  costs them only 3.7 ps.
- A session of the same script with the flow's own extraction
  (``final.spef``) in place of sign-off's read the base's clockwise notch
  hop at 126.0 ps in place of 90.4 ps: the gap that
  runs/correlation.rst records between the two extractions, which the ECO
  rounds avoided by reading sign-off's.

3 What was not run
==================

These are timings of the top with the stop's views, not flat timings; the
flat timing of both revisions, in the release run's own checks, gives the
stop-to-stop and top-to-stop paths with the stops' netlists
(runs/make_signoff_64a61d7.rst). Hold was not reported here. The sessions
read the release run's databases; the targets are not part of ``make
signoff`` or CI.
