.. ============================================================================
.. 11_closing.rst  Closing whole runs of both levels
.. ============================================================================

====================================
Run 11: closing runs of both levels
====================================

1. Runs
=======

A clean checkout of commit dba77f5 ran ``make signoff
SIGNOFF_FLAGS=--record THREADS=6``. It synthesized the block, laid it out
to GDS, wrote its views, ran the sign-off command on it with ``--record``,
then ``make checks gate scan-capture scan-capture-sdf``, built the harness
to GDS, ran the command on it with ``--record`` and then ``make
pair-checks``. Every step passed, and the whole took 4,524 s (75 minutes)
while other runs shared the machine. The block's DEF equals, byte for byte,
the one that the working build of commit 4872bf6 made, on which the rule
deck draws of run 10 ran. The record was committed as 568a697, and the
block's ``--release`` run followed on that commit (section 5).

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS rsse: 29 passed; not applicable: frozen, antenna, levels, faults, record
   FAIL  parasitics   0 of 3 items passed
         fail SS: 61 of 565 loaded nets have no or partial parasitics (unrouted or open?): ...
   SIGNOFF OPEN rsse_pair (not signed off): 27 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, goals, faults, record

The outline goal passed (die area 60,466 um2, between 60,465 and 60,467).
The harness's parasitics row is the ``tool:`` row of ``signoff/pending``.

2. Figures
==========

The main figures of both runs are listed below, with those of the last
whole runs before (a6de9cc for the block, ee6ba33 for the harness).

==============================  ============  ============  ============  ============
Figure                          rsse before   rsse          pair before   pair
==============================  ============  ============  ============  ============
Setup, SS (ps)                  +40.0         +40.5         +132.5        +126.3
Hold, worst corner (ps)         +8.4          +8.1          +39.9         +38.3
Placed cells                    116,606       117,408
Power at TT (mW)                106.5         106.7         213.0         213.4
Static IR drop                  0.26%         0.26%         1.54%         1.54%
Mutants killed, all, control    93.3%, 90%    93.3%, 90%    90%, 85%      90%, 85%
Coverage, lines and branches    99.9, 99.9    99.9, 99.9    98.6, 98.3    98.6, 98.3
Rule deck and router markers    0             0             0             0
==============================  ============  ============  ============  ============

3. Worst paths
==============

``make worst-paths`` lists the ten worst endpoints on the parasitics of
these runs. Depth counts the cells after the startpoint. The block's setup
paths at SS in functional mode are in the trellis loop and the transforms'
twiddle multipliers:

.. code-block:: text

    slack ps  depth  startpoint                                    endpoint
        39.6     22  u_trellis.s2_second[0][1]$_DFF_P_/QN          u_trellis.s3_older_i[13]$_DFF_P_/D
        40.1     16  u_fft.g_stage[5]...weight_im[3]$_DFF_P_/QN    u_fft.g_stage[5]...im_lower_product[17]$_DFF_P_/D
        40.1     19  u_fft.g_stage[5]...weight_im[3]$_DFF_P_/QN    u_fft.g_stage[5]...im_lower_product[24]$_DFF_P_/D
        40.1     19  u_fft.g_stage[5]...weight_im[3]$_DFF_P_/QN    u_fft.g_stage[5]...im_lower_product[25]$_DFF_P_/D
        40.1     21  u_trellis.s2_sq_i[1][41]$_DFF_P_/QN           u_trellis.s3_metric[0][30]$_DFF_P_/D
        40.3     24  u_trellis.s2_sq_i[1][15]$_DFF_P_/QN           u_trellis.s3_metric[0][31]$_DFF_P_/D
        41.0     24  u_trellis.s2_sq_i[0][17]$_DFF_P_/QN           u_trellis.s3_metric[1][14]$_DFF_P_/D
        41.1     20  u_fft.g_stage[3]...weight_re[11]$_DFF_P_/QN   u_fft.g_stage[3]...re_upper_product[22]$_DFF_P_/D
        41.1     20  u_fft.g_stage[6]...operand_im[6]$_DFF_P_/QN   u_fft.g_stage[6]...product_im[28]$_DFF_P_/D
        41.6     25  u_trellis.s2_sq_i[0][17]$_DFF_P_/QN           u_trellis.s3_metric[0][14]$_DFF_P_/D

The session reads the sign-off command's SPEF but not its own settings, so
its worst slack (+39.6 ps) is 0.9 ps below the command's. The block's hold
paths at FF are flop to flop with no cell between, in the transforms' flop
delay lines and on scan inputs, and are the same in both modes:

.. code-block:: text

    slack ps  depth  startpoint                                    endpoint
         8.1      0  u_ifft.g_stage[6]...line[41][16]$_DFF_P_/QN   u_ifft.g_stage[6]...line[42][16]$_DFF_P_/D
         8.3      0  u_trellis.s2_third[0][2]$_DFF_P_/QN           u_trellis.s1_third[0][3]$_DFF_P_/SI
         8.6      0  u_fft.g_stage[2]...line[35][0]$_DFF_P_/QN     u_fft.g_stage[2]...line[34][0]$_DFF_P_/SI
         8.7      0  u_ifft.g_stage[6]...line[39][16]$_DFF_P_/QN   u_ifft.g_stage[6]...line[42][16]$_DFF_P_/SI
         8.8      0  u_ifft.g_stage[5]...line[2][14]$_DFF_P_/QN    u_ifft.g_stage[5]...line[3][14]$_DFF_P_/D
         8.8      0  u_ctrl.words[3][61]$_DFFE_PP_/QN              u_ctrl.words[3][29]$_DFFE_PP_/SI
         8.9      0  u_ctrl.words[0][61]$_DFFE_PP_/QN              u_ctrl.words[0][29]$_DFFE_PP_/SI
         9.0      0  u_fft.g_stage[2]...line[32][8]$_DFF_P_/QN     u_fft.g_stage[2]...line[29][8]$_DFF_P_/SI
         9.1      0  u_ifft.g_stage[5]...line[1][21]$_DFF_P_/QN    u_ifft.g_stage[5]...line[2][21]$_DFF_P_/D
         9.2      0  u_ifft.g_stage[6]...line[20][2]$_DFF_P_/QN    u_ifft.g_stage[6]...line[16][0]$_DFF_P_/SI

Hold from the ring inputs at FF, against the minimum input delay of
-145 ps that the routed feedthrough gives (run 09), is the same in both
modes:

.. code-block:: text

    slack ps  depth  startpoint                                    endpoint
       127.5     15  ring_in[29]                                   u_ring.win_data[61]$_DFFE_PP_/D
       128.3     15  ring_in[29]                                   u_ring.win_data[29]$_DFFE_PP_/D
       129.8     16  ring_in[1]                                    u_ring.armed$_DFFE_PP_/D
       132.0     16  ring_in[0]                                    u_ring.shadow_qam[0]$_DFFE_PP_/D
       132.6     16  ring_in[1]                                    u_ring.shadow_qam[1]$_DFFE_PP_/D

The harness's setup paths at SS in functional mode are the north copy's
scan outputs to the pair's ports, on the tenth of the period that the
constraints give a scan port in this mode, and its hold paths at FF, in
both modes, the north copy's sample inputs:

.. code-block:: text

    slack ps  depth  startpoint                                    endpoint
       126.2      1  u_copy1/scan_out[1]                           scan_out[1]
       128.7      1  u_copy1/scan_out[6]                           scan_out[6]
       129.9      1  u_copy1/scan_out[5]                           scan_out[5]
       191.5      0  u_copy0/scan_out[7]                           u_copy1/scan_in[7]
       193.3      1  u_copy1/dec_zq[8]                             c1_dec_zq[8]

        38.3      1  c1_smp_q[1]                                   u_copy1/smp_q[1]
        38.4      1  c1_smp_q[7]                                   u_copy1/smp_q[7]
        38.5      1  c1_smp_q[6]                                   u_copy1/smp_q[6]

4. Own checks
=============

The clock report of ``make checks`` on the closing layout is summarized
below (all sinks, memories included, which are estimates on their typical
view).

========  ===============  ===============  ===============
Corner    Insertion (ps)   Mean (ps)        Skew (ps)
========  ===============  ===============  ===============
SS        264.9 to 309.2   277.4            44.3
TT        196.5 to 232.6   208.0            36.1
FF        157.4 to 189.6   169.2            32.2
========  ===============  ===============  ===============

The ring clock's 612 registers see 160.1 to 172.0 ps at SS. The core
clock tree has 782 repeaters and 32 clock gates, with a clock slew of
47.5 ps at SS. The other checks printed the lines below.

.. code-block:: text

   scan: PASS every chain shifts its own length with the expected inversion
   vt_share: PASS SLVT is 9.38% of 117408 standard cells, at most 28%
   ci_gate: PASS
   scan_capture: PASS every placed register captures its RTL next state, ... (untimed, and on the layout's delays at FF)
   clock_arrivals: 36 values against constraints/rsse_pair_clocks.tcl, tolerance 1.0 ps, 0 misses
   check_pins: 61 pin pairs, 0 misses
   flat_timing: func slow: 676 rows compared, 6 untimed on both sides, 0 misses, worst difference -0.90 ps
   flat_timing: shift typical: 64 rows compared, 8 untimed on both sides, 0 misses, worst difference -3.01 ps
   abutment_hold: func fast: 49 inputs, 0 misses, worst hold slack 232.89 ps

5. Release run
==============

``signoff run signoff/rsse.toml --release`` ran on commit 568a697 in the
same checkout, with the record of section 2 committed. It applied the
release bars and compared the main figures with the record:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rsse: 30 passed; not applicable: frozen, antenna, levels, faults

It took 1,466 s. No harness release run was made, since the harness's
open parasitics row fails any release.
