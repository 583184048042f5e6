Timing models against the block, route_thirteenth
=================================================

``make signoff SIGNOFF_FLAGS=--record`` (commit 0cebdc3) wrote the hand-off views from route_thirteenth's
final database (the main route, without the ECO; runs/route_thirteenth.rst) and then ran
scripts/model_compare.tcl on them, as described in runs/model_compare_tenth.rst. The text from here on is the
script's output, unchanged. Its budgets count from the clock at the pin, so its slacks are not the
sign-off's, which count the port budgets from the mean clock arrival; the check is that block and model
agree. The LEF and Liberty views under views/ are the ones this run wrote.

Written by scripts/model_compare.tcl.

Views from ``build/maule_trg/handoff``. Slack in ns of every port path, rise and fall apart, with the function mode's
budgets counted from the clock at the pin, in the block with its SPEF and in a wrapper around the model.
Each pair must agree within 3 ps.

======  ========  =====  =====  ===========  ===========  ==========  ==============================
corner  group     check  paths  block worst  model worst  largest ps  at
======  ========  =====  =====  ===========  ===========  ==========  ==============================
slow    ahb_in    hold   68     -1.7903      -1.7903      0.01        hwdata[8] rise
slow    ahb_in    setup  68     5.9616       5.9616       -0.01       hwdata[12] rise
slow    ahb_out   hold   68     3.3823       3.3823       -0.01       hrdata[5] rise
slow    ahb_out   setup  68     5.3630       5.3630       0.01        hrdata[7] fall
slow    lane0     hold   228    0.0398       0.0398       0.01        lane0_data[95] rise
slow    lane0     setup  228    2.6520       2.6520       -0.01       lane0_data[92] rise
slow    lane1     hold   132    0.0879       0.0879       0.01        lane1_data[9] rise
slow    lane1     setup  132    2.7788       2.7788       0.01        lane1_data[34] rise
slow    lane2     hold   132    0.2571       0.2571       -0.01       lane2_data[63] fall
slow    lane2     setup  132    3.1412       3.1412       0.01        lane2_data[58] rise
slow    lane3     hold   132    0.3642       0.3642       -0.01       lane3_data[9] fall
slow    lane3     setup  132    3.3127       3.3127       0.01        lane3_data[9] rise
slow    trigger   hold   32     3.5934       3.5934       -0.01       trig_out[7] rise
slow    trigger   setup  32     0.4434       0.4434       -0.01       trig_out[8] fall
fast    ahb_in    hold   68     -0.6441      -0.6441      -0.01       hwdata[3] rise
fast    ahb_in    setup  68     9.1143       9.1143       -0.01       hwdata[12] fall
fast    ahb_out   hold   68     1.1676       1.1676       -0.01       hrdata[9] rise
fast    ahb_out   setup  68     8.7391       8.7391       0.01        hrdata[28] fall
fast    lane0     hold   228    0.5598       0.5598       0.01        lane0_data[95] fall
fast    lane0     setup  228    3.7398       3.7398       0.01        lane0_data[96] rise
fast    lane1     hold   132    0.5978       0.5978       0.01        lane1_data[9] rise
fast    lane1     setup  132    3.7485       3.7485       -0.01       lane1_data[9] fall
fast    lane2     hold   132    0.6526       0.6526       0.01        lane2_data[63] rise
fast    lane2     setup  132    3.9215       3.9215       0.01        lane2_data[59] rise
fast    lane3     hold   132    0.6956       0.6956       -0.01       lane3_data[63] fall
fast    lane3     setup  132    3.9538       3.9538       0.01        lane3_data[6] fall
fast    trigger   hold   32     1.2826       1.2826       0.01        trig_out[3] rise
fast    trigger   setup  32     4.6374       4.6374       0.01        trig_out[7] rise
======  ========  =====  =====  ===========  ===========  ==========  ==============================
