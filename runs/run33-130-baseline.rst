Run 33: release 1.3 at 130 MHz
==============================

We timed release 1.3's routed, filled base and ECO (commit 8ea8533, the
working tree's build, whose DEFs are byte-identical to run 29's fresh clone)
at 7.692 ns with the sign-off command's timing checks only:
``signoff run signoff/kws_decoder_130.toml --only timing`` and the same for
``kws_decoder_130-eco``, each with its own output folder, on configurations
that include the 130 MHz limits. Each took about 9 minutes on four threads.

One endpoint fails in each revision, the same one:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 289 s
           fail setup/func/slow_1p08V_125C: -0.09282 ns (at least 0), score_valid to u_sequencer.u_pass_gate.u_cell/GATE; 1 of 16793 endpoints miss, by 0.09282 ns in all
   PASS  clocks       16 of 16 items passed, 540 s
   PASS  sdc          21 of 21 items passed, 540 s
   figures: period_ns=7.692 setup_slack_ns=-0.09282 hold_slack_ns=0.10701 timed_endpoints=37021 exceptions=14 excepted_endpoints=2770 max_delays_ns=8

The failing path starts at the port at the mean latency plus 3.5 ns
(5.896 ns) and passes a 0.62 ns hold delay cell (``sg13g2_dlygate4sd3_1``
in place of the port's input buffer), then eight gates of the first and
last beat terms into the gate's enable. The gate's clock arrives at 1.248
ns, 1.15 ns ahead of the mean latency, and its setup check is 0.305 ns.

Every endpoint by class
-----------------------

``scripts/slack_classes.py`` reads the slack row of every endpoint from
the sign-off command's timing facts (``timing/func/slow_1p08V_125C/sta.tsv``)
and adds each endpoint's own loss with the fill from release 1.3's ``make
fill-effect`` lists. Base, slow corner, setup:

.. code-block:: text

   class                                    ends  <0.30    neg     slack   w/ fill  worst endpoint
   score stream into the pass gate             1      1      1    -0.093    -0.153  u_sequencer.u_pass_gate.u_cell/GATE
   other clock-gate enables                   17      0      0    +0.693    +0.632  u_sequencer.u_config_gate.u_cell/GATE
   memory pins                               789      0      0    +4.456    +4.305  g_lane[3].u_lane.u_arc_ram.u_macro/A_ADDR[5]
   beam loop (best, threshold, groups)      1146     25      0    +0.108    +0.074  u_beam.best_score[13]$_DFFE_PP_/D
   token memory reads                        320     46      0    +0.007    +0.001  g_lane[3].u_lane.token_word[22]$_DFF_P_/D
   arc memory reads                         1036      1      0    +0.273    +0.234  g_lane[1].u_lane.operand_offset[24]$_DFF_P_/D
   history word                              161      0      0    +0.379    +0.359  u_history.macro_din[30]$_DFF_P_/D
   sequencer pass state                     2446      2      0    +0.244    +0.215  u_sequencer.entry_base_beam[23]$_DFF_P_/D
   lane sums and candidates                 3212     32      0    +0.177    +0.122  g_lane[1].u_lane.candidate[21]$_DFF_P_/D
   confidence and detection                 4733      2      0    +0.281    +0.203  u_confidence.first_threshold[4]$_DFF_P_/D
   DMA stages and ports                      647      0      0    +0.973    +0.957  u_dma.stage1_data[67]$_DFF_P_/D
   score intake and ports                    177      0      0    +0.444    +0.410  u_intake.beat_data[39]$_DFFE_PP_/D
   detection ports                            33      0      0    +0.619    +0.587  det_data[21]
   ring and crossing                        3717      0      0    +1.158    +1.101  u_crossing.read_gray[4]$_DFFE_PP0P_/D
   resets                                     21      0      0    +4.178    +4.155  u_core_reset.first_stage$_DFF_P_/D
   spare cells                                48      0      0    +2.242    +2.167  spare_detection_flop0/RESET_B
   other                                       5      0      0    +4.534    +4.511  _26646_/A1

ECO, slow corner, setup. No fill lists of the ECO were at hand, so its column
"w/ fill" repeats the slack:

.. code-block:: text

   class                                    ends  <0.30    neg     slack   w/ fill  worst endpoint
   score stream into the pass gate             1      1      1    -0.093    -0.093  u_sequencer.u_pass_gate.u_cell/GATE
   other clock-gate enables                   17      0      0    +0.692    +0.692  u_sequencer.u_config_gate.u_cell/GATE
   memory pins                               789      0      0    +4.456    +4.456  g_lane[3].u_lane.u_arc_ram.u_macro/A_ADDR[5]
   beam loop (best, threshold, groups)      1146     25      0    +0.100    +0.100  u_beam.best_score[13]$_DFFE_PP_/D
   token memory reads                        320     46      0    +0.007    +0.007  g_lane[3].u_lane.token_word[22]$_DFF_P_/D
   arc memory reads                         1036      1      0    +0.273    +0.273  g_lane[1].u_lane.operand_offset[24]$_DFF_P_/D
   history word                              161      0      0    +0.378    +0.378  u_history.macro_din[30]$_DFF_P_/D
   sequencer pass state                     2446      2      0    +0.243    +0.243  u_sequencer.entry_base_beam[23]$_DFF_P_/D
   lane sums and candidates                 3212     32      0    +0.177    +0.177  g_lane[1].u_lane.candidate[21]$_DFF_P_/D
   confidence and detection                 4733      2      0    +0.281    +0.281  u_confidence.first_threshold[4]$_DFF_P_/D
   DMA stages and ports                      647      0      0    +0.972    +0.972  u_dma.stage1_data[67]$_DFF_P_/D
   score intake and ports                    177      0      0    +0.444    +0.444  u_intake.beat_data[39]$_DFFE_PP_/D
   detection ports                            33      0      0    +0.618    +0.618  det_data[21]
   ring and crossing                        3717      0      0    +1.159    +1.159  u_crossing.read_gray[4]$_DFFE_PP0P_/D
   resets                                     21      0      0    +4.178    +4.178  u_core_reset.first_stage$_DFF_P_/D
   spare cells                                53      0      0    +2.241    +2.241  spare_detection_flop0/RESET_B
   other                                       5      0      0    +4.534    +4.534  _26646_/A1

Base, fast corner, hold (the period does not enter):

.. code-block:: text

   class                                    ends  <0.15    neg     slack   w/ fill  worst endpoint
   score stream into the pass gate             1      0      0    +0.663    +0.663  u_sequencer.u_pass_gate.u_cell/GATE
   other clock-gate enables                   17      0      0    +0.361    +0.361  u_dma.u_stage1_gate.u_cell/GATE
   memory pins                               789     28      0    +0.107    +0.107  g_lane[1].u_lane.u_token_ram.u_macro/A_DIN[30]
   beam loop (best, threshold, groups)      1146      0      0    +0.162    +0.162  u_beam.carry_score[4][4]$_DFF_P_/SCD
   token memory reads                        320      0      0    +0.163    +0.163  g_lane[2].u_lane.token_word[7]$_DFF_P_/SCD
   arc memory reads                         1036      1      0    +0.148    +0.148  g_lane[2].u_lane.arc_word[22]$_DFF_P_/SCD
   history word                              161      0      0    +0.159    +0.159  u_history.macro_din[19]$_DFF_P_/SCD
   sequencer pass state                     2446      0      0    +0.152    +0.152  u_sequencer.threshold[95]$_DFFE_PP0P_/SCD
   lane sums and candidates                 3212      1      0    +0.143    +0.143  g_lane[4].u_lane.score_read_address[3]$_DFF_P_/SCD
   confidence and detection                 4733      0      0    +0.150    +0.150  u_confidence.entry[0][1]$_DFFE_PP_/SCD
   DMA stages and ports                      647      0      0    +0.159    +0.159  u_dma.stage2_data[42]$_DFF_P_/SCD
   score intake and ports                    177      0      0    +0.167    +0.167  u_intake.beat_data[19]$_DFFE_PP_/SCD
   detection ports                            33      0      0    +0.234    +0.234  det_data[18]
   ring and crossing                        3697      0      0    +0.154    +0.154  u_ring_node.threshold[472]$_DFFE_PP0P_/SCD
   resets                                     14      0      0    +0.171    +0.171  u_core_reset.second_stage$_DFF_P_/SCD
   spare cells                                48      0      0    +0.167    +0.167  spare_intake_flop1/SCD

Findings
--------

- Only the score stream into the pass gate misses, by 0.093 ns, or 0.153 ns
  with its own fill loss. Its cause is the hold delay on the shared input
  buffer of ``score_valid`` together with the gate's early clock.
- The token reads keep +0.007 ns (+0.001 ns with fill), the beam loop
  +0.108 ns (+0.074 ns), the ECO's loop with its exemption spares +0.100
  ns. Both are met at 130 MHz, with no margin for a new layout's spread.
- The history word has +0.379 ns. The reading of release 1.1's records
  (+1.07 ns at 115 MHz) predicted about +0.07 ns; release 1.2's layout
  gained on it.
- The crossing and reset bounds of 8.0 ns lie above the 7.692 ns period,
  which breaks their own rule of one period. They come down to 7.5 ns at
  130 MHz. The ring and crossing class's worst endpoint above is a plain
  ``clk`` path in the crossing. The bounded paths have +2.536 ns
  (``ring_clk`` into ``clk``), +6.658 ns (``clk`` into ``ring_clk``) and
  +4.178 ns (reset ports) at 8.0 ns, so about 0.5 ns less at 7.5 ns.
- Hold is +0.107 ns at both grades.

The fixes are in the specification (Speed grades, Fixes). Not run here:
every check but the timing group.
