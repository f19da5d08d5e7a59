.. ==========================================================================
.. README.rst  Table of runs
.. ==========================================================================

====
Runs
====

Each row is one run of the flow or of the sign-off command. Figures are at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's
uncertainty, before any clock tree (ideal clocks), unless a column says
otherwise. A record of each run that decided something is linked in the last
column.

.. table:: Runs
   :widths: auto

   =====  ===========  ===========  ===========  ==========  =========  =====  ========  =====  ==============  =============================
   run    level        commit       stage        WNS (ps)    TNS (ps)   hold   overflow  DRC    cell area um2   record
   =====  ===========  ===========  ===========  ==========  =========  =====  ========  =====  ==============  =============================
   P1     trb_channel  be75cc0      place        +90.8       0          n/r    n/r       n/r    4,274           `p1_channel_first_pass`_
   P2     trb_channel  c495182      place        +106.5      0          n/r    n/r       n/r    3,766           `p2_channel_eight_comparators`_
   B1     trb          15035b4      bench        n/a         n/a        n/a    n/a       n/a    n/a             `b_bench_and_mutants`_
   M1     trb          15035b4      mutants      n/a         n/a        n/a    n/a       n/a    n/a             `b_bench_and_mutants`_
   B2     trb          275cd67      bench        n/a         n/a        n/a    n/a       n/a    n/a             `b_bench_and_mutants`_
   M2     trb          275cd67      mutants      n/a         n/a        n/a    n/a       n/a    n/a             `b_bench_and_mutants`_
   E1     trb_channel  c495182      early        n/a         n/a        n/a    n/a       n/a    n/a             `p2_channel_eight_comparators`_
   B3     trb          92c545b      bench        n/a         n/a        n/a    n/a       n/a    n/a             `b_bench_and_mutants`_
   M3     trb          92c545b      mutants      n/a         n/a        n/a    n/a       n/a    n/a             `b_bench_and_mutants`_
   T1     trb          ce2554c      place        +116.1      0          n/r    n/r       n/r    2,518           `t1_top_first_pass`_
   P4     trb_channel  a4902c7      place        +112.3      0          n/r    n/r       n/r    3,754           `p4_channel_ring_data`_
   T2     trb          2aa1b3e      place        +42.5       0          n/r    n/r       n/r    2,585           `t2_top_channel_blockages`_
   R1     trb_channel  a4902c7      route        +75.1       0          +10.1  0         2      n/r             `r1_channel_first_route`_
   R2     trb_channel  9778c36      final        +99.3       0          +4.0   0         0      4,115           `r2_channel_bank_gap`_
   R3     trb_channel  f08312e      final        +12.2       0          +5.6   0         0      4,183           `r3_channel_signoff`_
   S3     trb_channel  f08312e      sign-off     +12.2       0          +5.6   n/a       0      4,183           `r3_channel_signoff`_
   T3     trb          f08312e      route        +11.7       0          -11.4  0         24     n/r             `t3_top_trunk_route`_
   M4     trb_channel  cf47e64      mutants      n/a         n/a        n/a    n/a       n/a    n/a             `b_bench_and_mutants`_
   R5     trb_channel  f630b80      final        +18.4       0          +3.0   0         0      4,159           `r5_channel_grid_eco`_
   S5     trb_channel  f630b80      sign-off     +18.4       0          +3.0   n/a       0      4,159           `r5_channel_grid_eco`_
   S6     trb_channel  c63c648      sign-off     +18.4       0          +3.0   n/a       0      4,159           `r5_channel_grid_eco`_
   T4     trb          c7502c0      route        +13.2       0          -22.0  0         0      n/r             `t4_top_route`_
   T4b    trb          b07eeb4      final        +14.7       0          -15.0  0         0      n/r             `t5_top_final`_
   T5     trb          3f095f3      route        -37.4       -157.1     -24.1  0         0      n/r             `t5_top_final`_
   T5     trb          3f095f3      final        -52.3       -114.6     -2.7   0         0      n/r             `t5_top_final`_
   ST5    trb          3f095f3      sign-off     -52.3       n/a        -2.7   n/a       0      2,857           `t5_top_final`_
   B5     trb          f4a6a84      bench        n/a         n/a        n/a    n/a       n/a    n/a             `b_bench_and_mutants`_
   M5     trb          f4a6a84      mutants      n/a         n/a        n/a    n/a       n/a    n/a             `b_bench_and_mutants`_
   R6     trb_channel  2bcf18d      sign-off     +18.4       0          +12.1  n/a       0      4,168           `t6_top_closure`_
   SR6    trb_channel  f4a6a84      sign-off     +18.4       0          +12.1  n/a       0      4,168           `t6_top_closure`_
   T6     trb          f4a6a84      place        +79.4       0          n/r    n/r       n/r    n/r             `t6_top_closure`_
   T6     trb          f4a6a84      cts          +9.6        0          +3.2   n/r       n/r    n/r             `t6_top_closure`_
   T6     trb          7e042b5      route        +4.5        0          -19.2  0         0      n/r             `t6_top_closure`_
   T6     trb          07dbe37      eco          -0.4        -0.5       -14.8  n/r       0      3,044           `t6_top_closure`_
   ST6    trb          07dbe37      sign-off     -0.4        -0.5       -14.8  n/a       fail   3,044           `t6_top_closure`_
   W1     both         75d369d      power        n/a         n/a        n/a    n/a       n/a    n/a             `w1_power_modes`_
   T6c    trb          fff5820      eco clock    n/r         n/r        n/r    n/r       n/r    n/r             `t6_top_closure`_
   T6d    trb          f734e05      eco          +3.2        0          -39.9  n/r       0      n/r             `t6_top_closure`_
   ST6d   trb          9ec0108      sign-off     +3.2        0          -39.9  n/a       0      3,045           `t6e_top_eco_rounds`_
   T6f    trb          455d392      eco2         +14.1       0          -0.2   n/r       0      n/r             `t6e_top_eco_rounds`_
   T6e    trb          9ec0108      eco          -88.3       -1,423.0   -86.1  n/r       0      n/r             `t6e_top_eco_rounds`_
   T6g    trb          184681f      eco2         +13.6       0          +6.5   n/r       0      n/r             `t6e_top_eco_rounds`_
   SR6R   trb_channel  9ec0108      release      +18.4       0          +12.1  n/a       0      4,168           `t6e_top_eco_rounds`_
   ST6g   trb          184681f      sign-off     +13.6       0          +6.5   n/a       0      3,073           `t6e_top_eco_rounds`_
   ST6gR  trb          184681f      release      +13.6       0          +6.5   n/a       0      3,073           `t6e_top_eco_rounds`_
   W2     both         184681f      power        n/a         n/a        n/a    n/a       n/a    n/a             `t6e_top_eco_rounds`_
   T6i    trb          35110ed      eco3         +13.0       0          -32.2  n/r       0      n/r             `t6i_top_leaves`_
   ST6i   trb          35110ed      routing      n/a         n/a        n/a    n/a       n/r    n/a             `t6i_top_leaves`_
   T6j    trb          87d59b4      eco4         +11.4       0          +8.6   n/r       0      n/r             `t6i_top_leaves`_
   ST6j   trb          87d59b4      sign-off     +11.4       0          +8.5   n/a       0      3,092           `t6i_top_leaves`_
   W3     both         87d59b4      power        n/a         n/a        n/a    n/a       n/a    n/a             `t6i_top_leaves`_
   T6k    trb          87d59b4      eco5         +11.0       0          +4.6   n/r       0      n/r             `t6i_top_leaves`_
   ST6jG  trb          f2be5ae      ir           n/a         n/a        n/a    n/a       n/a    n/a             `t6m_top_trunk_grid`_
   T6l    trb          f218891      eco5         +11.0       0          +4.7   n/r       0      n/r             `t6m_top_trunk_grid`_
   T6m    trb          f218891      eco5         +12.3       0          +4.7   n/r       0      n/r             `t6m_top_trunk_grid`_
   ST6m   trb          f2be5ae      sign-off     +12.3       0          +4.7   n/a       0      3,092           `t6m_top_trunk_grid`_
   W4     both         f2be5ae      power        n/a         n/a        n/a    n/a       n/a    n/a             `t6m_top_trunk_grid`_
   ST6mI  trb          d6bbcec      ir           n/a         n/a        n/a    n/a       n/a    n/a             `t7_clean_rebuild`_
   R7     trb_channel  d6bbcec      final        +18.4       0          +14.0  0         0      4,168           `t7_clean_rebuild`_
   SR7    trb_channel  d6bbcec      sign-off     +18.4       0          +12.1  n/a       0      4,168           `t7_clean_rebuild`_
   T7     trb          e7423f4      route        -12.2       -48.6      -21.4  0         0      n/r             `t7_clean_rebuild`_
   T6n    trb          8b25b28      eco6         -41.1       -243.3     -66.8  n/r       0      n/r             `t7_clean_rebuild`_
   T7     trb          7af8b0e      eco          -38.1       -215.5     -6.7   0         0      n/r             `t7_clean_rebuild`_
   T7     trb          9a452d3      eco2         +6.0        0          +9.9   0         0      n/r             `t7_clean_rebuild`_
   SR7b   trb_channel  9a452d3      sign-off     +18.4       0          +12.1  n/a       0      4,168           `t7_clean_rebuild`_
   T7     trb          9a452d3      eco3         +6.8        0          +10.0  0         0      n/r             `t7_clean_rebuild`_
   SR7c   trb_channel  fe5c6c9      sign-off     +18.4       0          +12.1  n/a       0      4,168           `t7_clean_rebuild`_
   T7     trb          fe5c6c9      eco4         +5.7        0          +10.0  0         0      n/r             `t7_clean_rebuild`_
   T7     trb          fe5c6c9      final        -4.4        -7.7       +10.0  0         0      n/r             `t7_clean_rebuild`_
   ST7    trb          fe5c6c9      sign-off     -4.4        -7.7       +10.0  n/a       0      3,104           `t7_clean_rebuild`_
   T7     trb          b5269c4      eco6         n/r         n/r        n/r    0         0      n/r             `t7_clean_rebuild`_
   T7     trb          b027c2e      eco6         +16.2       0          +10.0  0         0      n/r             `t7_clean_rebuild`_
   T7     trb          b027c2e      final        +16.2       0          +10.0  0         0      n/r             `t7_clean_rebuild`_
   W5     both         b027c2e      power        n/a         n/a        n/a    n/a       n/a    n/a             `t7_clean_rebuild`_
   C7b    both         b027c2e      checks       pass        n/a        pass   n/a       n/a    n/a             `t7_clean_rebuild`_
   SR7d   trb_channel  b027c2e      sign-off     +18.4       0          +12.1  n/a       0      4,168           `t7_clean_rebuild`_
   ST7c   trb          b027c2e      sign-off     pass        0          pass   n/a       n/r    n/r             `t7_clean_rebuild`_
   T7     trb          bf2caa3      eco6         +16.2       0          +10.0  0         0      n/r             `t7_clean_rebuild`_
   T7     trb          bf2caa3      final        +16.2       0          +10.0  0         0      n/r             `t7_clean_rebuild`_
   SR7e   trb_channel  bf2caa3      sign-off     +18.4       0          +12.1  n/a       0      4,168           `t7_clean_rebuild`_
   ST7d   trb          bf2caa3      sign-off     +16.2       0          +10.0  n/a       0      3,104           `t7_clean_rebuild`_
   ST7dI  trb          bf2caa3      ir           n/a         n/a        n/a    n/a       n/a    n/a             `r8_release`_
   SR7R   trb_channel  3763cc2      release      +18.4       0          +12.1  n/a       0      4,168           `r8_release`_
   ST7R   trb          3763cc2      release      +16.2       0          +10.0  n/a       0      3,104           `r8_release`_
   R8     trb_channel  3763cc2      final        +18.4       0          +14.0  0         0      4,168           `r8_release`_
   R8     trb          3763cc2      route        -12.2       -48.6      -21.4  0         0      n/r             `r8_release`_
   R8     trb          3763cc2      final        +10.5       0          +10.0  0         0      n/r             `r8_release`_
   SR8    trb_channel  3763cc2      sign-off     +18.4       0          +12.1  n/a       0      4,168           `r8_release`_
   C8     both         3763cc2      checks       pass        n/a        pass   n/a       n/a    n/a             `r8_release`_
   ST8x   trb          3763cc2      sign-off     n/a         n/a        n/a    n/a       n/a    n/a             `r8_release`_
   SR8b   trb_channel  3763cc2      sign-off     +18.4       0          +12.1  n/a       0      4,168           `r8_release`_
   ST8    trb          3763cc2      sign-off     +10.5       0          +9.1   n/a       0      3,105           `r8_release`_
   M9     trb          2947d24      mutants      n/a         n/a        n/a    n/a       n/a    n/a             `r9_fault_mends`_
   R9     trb_channel  e6a5979      final        +39.4       0          +13.9  0         0      4,173           `r9_fault_mends`_
   SR9    trb_channel  e6a5979      sign-off     +39.2       0          +11.9  n/a       0      4,172           `r9_fault_mends`_
   R9     trb          e6a5979      route        +31.4       0          -12.5  0         0      3,015           `r9_fault_mends`_
   R9     trb          e6a5979      eco          +41.0       0          +8.6   0         0      3,041           `r9_fault_mends`_
   R9     trb          e6a5979      eco2         +40.9       0          +9.9   0         0      3,042           `r9_fault_mends`_
   R9     trb          e6a5979      final        +40.7       0          +8.8   0         0      n/a             `r10_readout_end`_
   M10    trb          72db709      mutants      n/a         n/a        n/a    n/a       n/a    n/a             `r10_readout_end`_
   R10    trb_channel  3fceafe      final        +44.1       0          +14.0  0         0      4,177           `r10_readout_end`_
   SR10a  trb_channel  3fceafe      sign-off     +44.1       0          +12.3  n/a       0      4,177           `r10_readout_end`_
   SR10   trb_channel  28c0c80      sign-off     +44.1       0          +12.3  n/a       0      4,177           `r10_readout_end`_
   R10a   trb          3fceafe      route        n/r         n/r        n/r    147       n/r    n/a             `r10_readout_end`_
   R10    trb          663936e      route        +23.0       0          -10.5  0         0      n/a             `r10_readout_end`_
   R10    trb          663936e      eco          +19.0       0          -7.0   0         0      n/a             `r10_readout_end`_
   R10    trb          663936e      eco2         +19.0       0          +10.0  0         0      n/a             `r10_readout_end`_
   R10    trb          fe1d54a      eco3         +19.0       0          +9.4   0         0      n/a             `r10_readout_end`_
   R10    trb          f1f603b      eco4         +19.0       0          +10.0  0         0      n/a             `r10_readout_end`_
   R10    trb          f1f603b      eco5         +18.7       0          +9.9   0         0      n/a             `r10_readout_end`_
   R10    trb          f1f603b      eco6 (a)     +18.7       0          +9.9   0         0      n/a             `r10_readout_end`_
   R10    trb          ac129a4      eco6 (b)     +18.7       0          +9.9   0         0      n/a             `r10_readout_end`_
   ST10a  trb          ac129a4      sign-off     +18.7       0          +9.9   n/a       0      n/a             `r10_readout_end`_
   C10a   both         ac129a4      checks       n/a         n/a        n/a    n/a       n/a    n/a             `r10_readout_end`_
   R10    trb          5c91c3d      eco6         +18.7       0          +9.9   0         0      n/a             `r10_readout_end`_
   ST10   trb          5c91c3d      sign-off     +18.7       0          +9.9   n/a       0      n/a             `r10_readout_end`_
   C10    both         5c91c3d      checks       n/a         n/a        n/a    n/a       n/a    n/a             `r10_readout_end`_
   M10b   trb_channel  4a60291      mutants      n/a         n/a        n/a    n/a       n/a    n/a             `r10_readout_end`_
   M10c   trb_channel  f756190      mutants      n/a         n/a        n/a    n/a       n/a    n/a             `r10_readout_end`_
   M10c   trb          f756190      mutants      n/a         n/a        n/a    n/a       n/a    n/a             `r10_readout_end`_
   M10d   trb_channel  44dbca9      mutants      n/a         n/a        n/a    n/a       n/a    n/a             `r10_readout_end`_
   M10d   trb          44dbca9      mutants      n/a         n/a        n/a    n/a       n/a    n/a             `r10_readout_end`_
   M10e   trb_channel  1f80766      mutants      n/a         n/a        n/a    n/a       n/a    n/a             `r10_readout_end`_
   M10e   trb          1f80766      mutants      n/a         n/a        n/a    n/a       n/a    n/a             `r10_readout_end`_
   R11    trb_channel  a12869f      final        +44.1       0          +14.0  0         0      4,177           `r11_rebuild`_
   SR11   trb_channel  6520005      sign-off     +44.1       0          +12.3  n/a       0      4,177           `r11_rebuild`_
   SR11r  trb_channel  6520005      release      +44.1       0          +12.3  n/a       0      4,177           `r11_rebuild`_
   R11    trb          a12869f      route        +23.0       0          -10.5  0         0      n/a             `r11_rebuild`_
   R11    trb          a12869f      eco          +19.0       0          -7.0   0         0      n/a             `r11_rebuild`_
   R11    trb          a12869f      eco2         +19.0       0          +10.0  0         0      n/a             `r11_rebuild`_
   R11    trb          a12869f      eco3         +19.0       0          +9.4   0         0      n/a             `r11_rebuild`_
   IRP11  trb          44dbca9      ir           n/a         n/a        n/a    n/a       n/a    n/a             `r11_rebuild`_
   R12    trb_channel  3b7bfcc      final        +44.1       0          +14.0  0         0      4,177           `r12_rebuild`_
   SR12   trb_channel  3907bbf      sign-off     +44.1       0          +12.3  n/a       0      4,177           `r12_rebuild`_
   SR12r  trb_channel  3907bbf      release      +44.1       0          +12.3  n/a       0      4,177           `r12_rebuild`_
   R12    trb          3b7bfcc      route        +23.0       0          -10.5  0         0      n/a             `r12_rebuild`_
   R12    trb          3b7bfcc      eco          +19.0       0          -7.0   0         0      n/a             `r12_rebuild`_
   IRP12  trb          3907bbf      ir           n/a         n/a        n/a    n/a       n/a    n/a             `r12_rebuild`_
   =====  ===========  ===========  ===========  ==========  =========  =====  ========  =====  ==============  =============================

n/r: not reached at that stage. n/a: the run has no such figure. Hold is the
worst hold slack at the fast corner. From run R1 on, WNS and hold are with
propagated clocks, on extracted parasitics from the final stage on; T3's are
on global routes after repair, since its detailed routing was stopped.

.. _p1_channel_first_pass: p1_channel_first_pass.rst
.. _p2_channel_eight_comparators: p2_channel_eight_comparators.rst
.. _b_bench_and_mutants: b_bench_and_mutants.rst
.. _t1_top_first_pass: t1_top_first_pass.rst
.. _p4_channel_ring_data: p4_channel_ring_data.rst
.. _t2_top_channel_blockages: t2_top_channel_blockages.rst
.. _r1_channel_first_route: r1_channel_first_route.rst
.. _r2_channel_bank_gap: r2_channel_bank_gap.rst
.. _r3_channel_signoff: r3_channel_signoff.rst
.. _t3_top_trunk_route: t3_top_trunk_route.rst
.. _r5_channel_grid_eco: r5_channel_grid_eco.rst
.. _t4_top_route: t4_top_route.rst
.. _t5_top_final: t5_top_final.rst
.. _t6_top_closure: t6_top_closure.rst
.. _w1_power_modes: w1_power_modes.rst
.. _t6e_top_eco_rounds: t6e_top_eco_rounds.rst
.. _t6i_top_leaves: t6i_top_leaves.rst
.. _t6m_top_trunk_grid: t6m_top_trunk_grid.rst
.. _t7_clean_rebuild: t7_clean_rebuild.rst
.. _r8_release: r8_release.rst
.. _r9_fault_mends: r9_fault_mends.rst
.. _r10_readout_end: r10_readout_end.rst
.. _r11_rebuild: r11_rebuild.rst
.. _r12_rebuild: r12_rebuild.rst
