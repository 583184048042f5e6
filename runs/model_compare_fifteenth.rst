Timing models against the block, signoff_fifteenth
==================================================

``make signoff SIGNOFF_FLAGS=--record`` on signoff_fifteenth's build (the flow of commit f8c805e, finished
from the ECO's second pass; runs/signoff_fifteenth.rst) wrote the hand-off views from the final database and
then ran scripts/model_compare.tcl on them, as described in runs/model_compare_tenth.rst. The text from here
on is the script's output, unchanged. Its budgets count from the clock at the pin, so its slacks are not the
sign-off's, which count the port budgets from the mean clock arrival; the check is that block and model
agree. The LEF and Liberty views under views/ are the ones this run wrote.

Written by scripts/model_compare.tcl.

Views from ``build/maule_trg/handoff``. Slack in ns of every port path, rise and fall apart, with the function mode's
budgets counted from the clock at the pin, in the block with its SPEF and in a wrapper around the model.
Each pair must agree within 3 ps.

======  ========  =====  =====  ===========  ===========  ==========  ==============================
corner  group     check  paths  block worst  model worst  largest ps  at
======  ========  =====  =====  ===========  ===========  ==========  ==============================
slow    ahb_in    hold   68     -1.8256      -1.8256      0.01        hwdata[5] rise
slow    ahb_in    setup  68     5.9607       5.9607       -0.01       hwdata[9] fall
slow    ahb_out   hold   68     3.4029       3.4029       0.01        hrdata[1] rise
slow    ahb_out   setup  68     5.3106       5.3106       -0.01       hrdata[22] rise
slow    lane0     hold   228    0.1400       0.1400       0.01        lane0_data[94] fall
slow    lane0     setup  228    2.7075       2.7076       0.01        lane0_data[73] fall
slow    lane1     hold   132    0.1044       0.1044       -0.01       lane1_data[6] rise
slow    lane1     setup  132    2.7953       2.7953       -0.01       lane1_data[60] fall
slow    lane2     hold   132    0.2753       0.2753       0.01        lane2_data[7] rise
slow    lane2     setup  132    3.3371       3.3371       0.01        lane2_data[3] rise
slow    lane3     hold   132    0.3776       0.3776       0.01        lane3_data[8] fall
slow    lane3     setup  132    3.3024       3.3024       0.01        lane3_data[43] rise
slow    trigger   hold   32     3.5825       3.5825       0.01        trig_out[8] fall
slow    trigger   setup  32     0.4900       0.4900       -0.01       trig_out[9] rise
fast    ahb_in    hold   68     -0.6600      -0.6600      0.01        hwdata[7] fall
fast    ahb_in    setup  68     9.1400       9.1400       0.01        hwdata[8] rise
fast    ahb_out   hold   68     1.1790       1.1790       0.01        hrdata[2] rise
fast    ahb_out   setup  68     8.7195       8.7195       -0.01       hrdata[9] fall
fast    lane0     hold   228    0.5996       0.5996       0.01        lane0_data[98] rise
fast    lane0     setup  228    3.7673       3.7673       0.01        lane0_data[9] rise
fast    lane1     hold   132    0.6190       0.6190       0.01        lane1_data[7] fall
fast    lane1     setup  132    3.7431       3.7431       0.01        lane1_data[55] fall
fast    lane2     hold   132    0.6600       0.6600       0.01        lane2_data[6] fall
fast    lane2     setup  132    3.9698       3.9698       0.01        lane2_data[9] fall
fast    lane3     hold   132    0.7012       0.7012       0.01        lane3_data[63] rise
fast    lane3     setup  132    3.9502       3.9502       0.01        lane3_data[9] rise
fast    trigger   hold   32     1.2671       1.2671       -0.01       trig_out[7] rise
fast    trigger   setup  32     4.6659       4.6659       -0.01       trig_out[7] fall
======  ========  =====  =====  ===========  ===========  ==========  ==============================
