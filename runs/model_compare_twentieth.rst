Timing models against the block, signoff_twentieth
===================================================

On signoff_twentieth's build (commit 4e5b39f, finished from the ECO's fourth pass; runs/signoff_twentieth.rst)
``make views`` wrote the hand-off views from the final database, and scripts/model_compare.tcl then ran on
them, beside the sign-off run, as described in runs/model_compare_tenth.rst. The text from here on is the
script's output, unchanged. Its budgets count from the clock at the pin, so its slacks are not the
sign-off's, which count the port budgets from the mean clock arrival; the check is that block and model
agree. The LEF and Liberty views under views/ are the ones this run wrote (commit 26aff18).

Written by scripts/model_compare.tcl.

Views from ``build/maule_trg/handoff``. Slack in ns of every port path, rise and fall apart, with the function mode's
budgets counted from the clock at the pin, in the block with its SPEF and in a wrapper around the model.
Each pair must agree within 3 ps.

======  ========  =====  =====  ===========  ===========  ==========  ==============================
corner  group     check  paths  block worst  model worst  largest ps  at
======  ========  =====  =====  ===========  ===========  ==========  ==============================
slow    ahb_in    hold   68     -1.4243      -1.4243      -0.01       hwdata[9] rise
slow    ahb_in    setup  68     5.4431       5.4431       -0.01       hwdata[7] rise
slow    ahb_out   hold   68     3.4737       3.4737       -0.01       hrdata[6] fall
slow    ahb_out   setup  68     5.3401       5.3401       0.01        hrdata[6] fall
slow    lane0     hold   228    0.2554       0.2554       0.01        lane0_data[97] fall
slow    lane0     setup  228    2.4102       2.4102       -0.01       lane0_data[65] rise
slow    lane1     hold   132    0.1175       0.1175       0.01        lane1_data[63] rise
slow    lane1     setup  132    2.9000       2.9000       -0.01       lane1_data[39] rise
slow    lane2     hold   132    0.3105       0.3105       0.01        lane2_data[63] rise
slow    lane2     setup  132    2.7208       2.7208       0.01        lane2_data[8] rise
slow    lane3     hold   132    0.2376       0.2376       0.01        lane3_data[61] rise
slow    lane3     setup  132    3.5722       3.5722       0.01        lane3_data[52] rise
slow    trigger   hold   32     3.4622       3.4622       -0.01       trig_out[9] fall
slow    trigger   setup  32     1.1730       1.1730       0.01        trig_out[7] fall
fast    ahb_in    hold   68     -0.5540      -0.5540      -0.01       hwdata[9] rise
fast    ahb_in    setup  68     8.9534       8.9534       -0.01       hwdata[12] fall
fast    ahb_out   hold   68     1.1933       1.1933       0.01        hrdata[7] rise
fast    ahb_out   setup  68     8.7317       8.7317       0.01        hrdata[31] fall
fast    lane0     hold   228    0.6398       0.6398       -0.01       lane0_data[91] rise
fast    lane0     setup  228    3.6886       3.6886       0.01        lane0_data[8] rise
fast    lane1     hold   132    0.6060       0.6060       -0.01       lane1_data[9] rise
fast    lane1     setup  132    3.8213       3.8213       0.01        lane1_data[59] rise
fast    lane2     hold   132    0.6721       0.6721       0.01        lane2_data[9] fall
fast    lane2     setup  132    3.7864       3.7864       -0.01       lane2_data[14] fall
fast    lane3     hold   132    0.6544       0.6544       -0.01       lane3_data[9] fall
fast    lane3     setup  132    4.0401       4.0401       -0.01       lane3_data[9] rise
fast    trigger   hold   32     1.2320       1.2320       -0.01       trig_out[7] rise
fast    trigger   setup  32     4.8928       4.8928       -0.01       trig_out[8] fall
======  ========  =====  =====  ===========  ===========  ==========  ==============================
