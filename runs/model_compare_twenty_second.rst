Timing models against the block, twenty_second
===============================================

On twenty_second's build (commit 98cae91; runs/twenty_second.rst) ``make views`` wrote the hand-off views
from the final database, and scripts/model_compare.tcl then ran on them, beside the sign-off run, as
described in runs/model_compare_tenth.rst. The text from here on is the script's output, unchanged. Its
budgets count from the clock at the pin, so its slacks are not the sign-off's, which count the port budgets
from the mean clock arrival; the check is that block and model agree. The LEF and Liberty views under
views/ are the ones this run wrote (commit 0a02c85).

Written by scripts/model_compare.tcl.

Views from ``build/maule_trg/handoff``. Slack in ns of every port path, rise and fall apart, with the function mode's
budgets counted from the clock at the pin, in the block with its SPEF and in a wrapper around the model.
Each pair must agree within 3 ps.

======  ========  =====  =====  ===========  ===========  ==========  ==============================
corner  group     check  paths  block worst  model worst  largest ps  at
======  ========  =====  =====  ===========  ===========  ==========  ==============================
slow    ahb_in    hold   68     -1.6224      -1.6224      0.01        hwdata[6] rise
slow    ahb_in    setup  68     5.6970       5.6970       -0.01       hsize[2] rise
slow    ahb_out   hold   68     3.4159       3.4159       -0.01       hrdata[4] rise
slow    ahb_out   setup  68     5.4003       5.4003       -0.01       hrdata[6] rise
slow    lane0     hold   228    0.1082       0.1082       -0.01       lane0_data[99] fall
slow    lane0     setup  228    2.6394       2.6394       0.01        lane0_data[66] rise
slow    lane1     hold   132    -0.0831      -0.0831      0.01        lane1_data[7] rise
slow    lane1     setup  132    2.8004       2.8004       -0.01       lane1_data[59] fall
slow    lane2     hold   132    0.1212       0.1212       -0.01       lane2_data[9] fall
slow    lane2     setup  132    3.5371       3.5371       0.01        lane2_data[50] rise
slow    lane3     hold   132    0.1976       0.1976       0.01        lane3_data[5] fall
slow    lane3     setup  132    3.4592       3.4592       0.01        lane3_data[56] fall
slow    trigger   hold   32     3.3422       3.3422       -0.01       trig_out[2] rise
slow    trigger   setup  32     1.0236       1.0236       0.01        trig_out[9] fall
fast    ahb_in    hold   68     -0.6123      -0.6123      0.01        hwdata[9] rise
fast    ahb_in    setup  68     9.0553       9.0553       -0.01       hwdata[0] fall
fast    ahb_out   hold   68     1.1789       1.1790       0.01        hrdata[9] fall
fast    ahb_out   setup  68     8.7525       8.7525       -0.01       hrdata[22] fall
fast    lane0     hold   228    0.5846       0.5846       0.01        lane0_data[97] rise
fast    lane0     setup  228    3.7767       3.7767       0.01        lane0_data[95] rise
fast    lane1     hold   132    0.5475       0.5475       0.01        lane1_data[7] rise
fast    lane1     setup  132    3.7886       3.7886       0.01        lane1_data[8] fall
fast    lane2     hold   132    0.6075       0.6075       0.01        lane2_data[7] fall
fast    lane2     setup  132    4.0391       4.0391       -0.01       lane2_data[61] rise
fast    lane3     hold   132    0.6384       0.6384       -0.01       lane3_data[7] fall
fast    lane3     setup  132    4.0137       4.0137       0.01        lane3_data[63] rise
fast    trigger   hold   32     1.1912       1.1912       -0.01       trig_out[9] rise
fast    trigger   setup  32     4.8543       4.8543       0.01        trig_out[0] rise
======  ========  =====  =====  ===========  ===========  ==========  ==============================
