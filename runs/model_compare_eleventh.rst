Timing models against the block, route_eleventh
===============================================

``make signoff`` (commit b0e457a) wrote the hand-off views from
route_eleventh's final database (the main route, without the ECO) and then
ran scripts/model_compare.tcl on them, as described in
runs/model_compare_tenth.rst. The text from here on is the script's output,
unchanged. Its budgets count from the clock at the pin, so its slacks are
not the sign-off's, which count the port budgets from the mean clock
arrival; the check is that block and model agree. The views were written
again at commit 521b908 with their timing groups sorted (runs/release_1_0.rst),
and this comparison was not run on those.

Written by scripts/model_compare.tcl.

Views from ``build/maule_trg/handoff``. Slack in ns of every port path, rise and fall apart, with the function mode's
budgets counted from the clock at the pin, in the block with its SPEF and in a wrapper around the model.
Each pair must agree within 3 ps.

======  ========  =====  =====  ===========  ===========  ==========  ==============================
corner  group     check  paths  block worst  model worst  largest ps  at
======  ========  =====  =====  ===========  ===========  ==========  ==============================
slow    ahb_in    hold   68     -1.6670      -1.6670      -0.01       hwdata[5] rise
slow    ahb_in    setup  68     5.8194       5.8194       -0.01       hsel fall
slow    ahb_out   hold   68     3.1949       3.1949       -0.01       hrdata[4] rise
slow    ahb_out   setup  68     5.5414       5.5414       0.01        hrdata[4] rise
slow    lane0     hold   228    0.4433       0.4433       -0.01       lane0_data[95] fall
slow    lane0     setup  228    2.6016       2.6016       0.01        lane0_data[9] rise
slow    lane1     hold   132    0.3434       0.3434       -0.01       lane1_data[5] fall
slow    lane1     setup  132    2.8104       2.8104       0.01        lane1_data[6] fall
slow    lane2     hold   132    0.3579       0.3579       -0.01       lane2_data[62] rise
slow    lane2     setup  132    3.0849       3.0849       0.01        lane2_data[31] rise
slow    lane3     hold   132    0.4648       0.4648       0.01        lane3_data[5] rise
slow    lane3     setup  132    3.2300       3.2300       -0.01       lane3_data[9] rise
slow    trigger   hold   32     4.1395       4.1395       0.01        trig_out[5] rise
slow    trigger   setup  32     -0.0259      -0.0259      0.01        trig_out[7] fall
fast    ahb_in    hold   68     -0.6251      -0.6251      -0.01       hwdata[0] rise
fast    ahb_in    setup  68     9.0851       9.0851       -0.01       hwdata[6] fall
fast    ahb_out   hold   68     1.1115       1.1115       -0.01       hrdata[7] rise
fast    ahb_out   setup  68     8.7937       8.7937       0.01        hrdata[7] rise
fast    lane0     hold   228    0.7058       0.7058       -0.01       lane0_data[9] rise
fast    lane0     setup  228    3.7178       3.7178       0.01        lane0_data[79] rise
fast    lane1     hold   132    0.6813       0.6813       0.01        lane1_data[9] fall
fast    lane1     setup  132    3.7965       3.7965       0.01        lane1_data[62] fall
fast    lane2     hold   132    0.6826       0.6826       0.01        lane2_data[7] rise
fast    lane2     setup  132    3.8980       3.8980       -0.01       lane2_data[9] rise
fast    lane3     hold   132    0.7238       0.7238       0.01        lane3_data[61] fall
fast    lane3     setup  132    3.9326       3.9326       -0.01       lane3_data[8] rise
fast    trigger   hold   32     1.4599       1.4599       -0.01       trig_out[7] fall
fast    trigger   setup  32     4.4871       4.4871       0.01        trig_out[6] rise
======  ========  =====  =====  ===========  ===========  ==========  ==============================
