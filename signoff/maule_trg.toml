include = "signoff/maule_trg.limits.toml"
design = "design.json"
# The flat block holds 115,000 instances and ten SRAMs, so each tool gets three times its usual time.
patience = 3

[files]
synth = "build/maule_trg/1_synth.v"
odb = "build/maule_trg/7_final.odb"
gds = "build/maule_trg/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The flow's copy of the LEF gives every input pin an antenna gate area, which the kit's LEF leaves out.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/maule_trg/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# In the functional mode each scan chain's ports are timed against the clock of the chain's domain.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.macro_pin]]
name = ["*g_bank*.u_sram.u_macro/addr0*", "*g_bank*.u_sram.u_macro/addr1*", "*g_bank*.u_sram.u_macro/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, which no cell can drive; the SDC holds them to 0.75 ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before global placement and the chains stitched after it"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["apply_request", "apply_acknowledge", "snapshot_request", "snapshot_acknowledge", "u_lane_align.u_lane*.g_sync[*].u_sync.data_in"]
reason = "four-phase request and acknowledge levels, and the Gray write pointer bits, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core_reset.stage_q[1]"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through a reset synchronizer in the core and in each lane domain; on the hclk side it resets only the first stage of the synchronizers of core signals, whose inputs hold the reset value at its release, and the core's synchronized reset reaches the hclk side only through a synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the scan tester controls the resets"

[[crossing]]
scheme = "qualified"
from = ["snapshot"]
to = ["u_ahb_regs.capture_q"]
reason = "status snapshot, held by the core from its acknowledge until the request falls, and captured through a clock gate that the synchronized acknowledge opens"

[[crossing]]
scheme = "qualified"
from = ["shadow_config", "shadow_command"]
reason = "configuration shadow and command bits, frozen by the hclk side from the request until the acknowledge falls, and taken by the core only in the cycle that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["ring_words*"]
reason = "lane ring words, read only behind the synchronized Gray write pointer by a read pointer that the core advances one word per cycle"

# AHB-Lite fields that the register map does not use
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave takes word transfers only (haddr[1:0] ignored), needs only htrans[1] to tell a transfer from IDLE or BUSY, and no register has a field above bit 15"

# Feed points where the top level's core ring meets the strap ends, written by 'make power-sources'
# (flow/power_sources.tcl) from the grid database.
# Hand-off views committed under views/, written by make views
[[rebuilt]]
committed = "views/*.lef"
built = "build/maule_trg/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/maule_trg/handoff/*.lib"

[power]
sources.vccd1 = [
    ["met4", 1009.700, 1587.680],
    ["met4", 1009.700, 0.800],
    ["met4", 1036.840, 1587.680],
    ["met4", 1036.840, 0.800],
    ["met4", 1063.980, 1587.680],
    ["met4", 1063.980, 0.800],
    ["met4", 1091.120, 1587.680],
    ["met4", 1091.120, 0.800],
    ["met4", 1118.260, 1587.680],
    ["met4", 1118.260, 0.800],
    ["met4", 114.080, 1587.680],
    ["met4", 114.080, 0.800],
    ["met4", 1145.400, 1587.680],
    ["met4", 1145.400, 0.800],
    ["met4", 1172.540, 1587.680],
    ["met4", 1172.540, 0.800],
    ["met4", 1199.680, 1587.680],
    ["met4", 1199.680, 0.800],
    ["met4", 1226.820, 1587.680],
    ["met4", 1226.820, 0.800],
    ["met4", 1253.960, 1587.680],
    ["met4", 1253.960, 0.800],
    ["met4", 1281.100, 1587.680],
    ["met4", 1281.100, 0.800],
    ["met4", 1308.240, 1587.680],
    ["met4", 1308.240, 0.800],
    ["met4", 1335.380, 1587.680],
    ["met4", 1335.380, 0.800],
    ["met4", 1362.520, 1587.680],
    ["met4", 1362.520, 0.800],
    ["met4", 1389.660, 1587.680],
    ["met4", 1389.660, 0.800],
    ["met4", 141.220, 1587.680],
    ["met4", 141.220, 0.800],
    ["met4", 1416.800, 1587.680],
    ["met4", 1416.800, 0.800],
    ["met4", 1443.940, 1587.680],
    ["met4", 1443.940, 0.800],
    ["met4", 1471.080, 1587.680],
    ["met4", 1471.080, 0.800],
    ["met4", 1498.220, 1587.680],
    ["met4", 1498.220, 0.800],
    ["met4", 1525.360, 1587.680],
    ["met4", 1525.360, 0.800],
    ["met4", 1552.500, 1587.680],
    ["met4", 1552.500, 0.800],
    ["met4", 1579.640, 1587.680],
    ["met4", 1579.640, 0.800],
    ["met4", 1606.780, 1587.680],
    ["met4", 1606.780, 0.800],
    ["met4", 1633.920, 1587.680],
    ["met4", 1633.920, 0.800],
    ["met4", 1661.060, 1587.680],
    ["met4", 1661.060, 0.800],
    ["met4", 168.360, 1587.680],
    ["met4", 168.360, 0.800],
    ["met4", 1688.200, 1587.680],
    ["met4", 1688.200, 0.800],
    ["met4", 1715.340, 1587.680],
    ["met4", 1715.340, 0.800],
    ["met4", 1742.480, 1587.680],
    ["met4", 1742.480, 0.800],
    ["met4", 1769.620, 1587.680],
    ["met4", 1769.620, 0.800],
    ["met4", 1796.760, 1587.680],
    ["met4", 1796.760, 0.800],
    ["met4", 1823.900, 1587.680],
    ["met4", 1823.900, 0.800],
    ["met4", 1851.040, 1587.680],
    ["met4", 1851.040, 0.800],
    ["met4", 1878.180, 1587.680],
    ["met4", 1878.180, 0.800],
    ["met4", 1905.320, 1587.680],
    ["met4", 1905.320, 0.800],
    ["met4", 1932.460, 1587.680],
    ["met4", 1932.460, 0.800],
    ["met4", 195.500, 1587.680],
    ["met4", 195.500, 0.800],
    ["met4", 1959.600, 1587.680],
    ["met4", 1959.600, 0.800],
    ["met4", 1986.740, 1587.680],
    ["met4", 1986.740, 0.800],
    ["met4", 2013.880, 1587.680],
    ["met4", 2013.880, 0.800],
    ["met4", 2041.020, 1587.680],
    ["met4", 2041.020, 0.800],
    ["met4", 2068.160, 1587.680],
    ["met4", 2068.160, 0.800],
    ["met4", 2095.300, 1587.680],
    ["met4", 2095.300, 0.800],
    ["met4", 2122.440, 1587.680],
    ["met4", 2122.440, 0.800],
    ["met4", 2149.580, 1587.680],
    ["met4", 2149.580, 0.800],
    ["met4", 2176.720, 1587.680],
    ["met4", 2176.720, 0.800],
    ["met4", 2203.860, 1587.680],
    ["met4", 2203.860, 0.800],
    ["met4", 222.640, 1587.680],
    ["met4", 222.640, 0.800],
    ["met4", 2231.000, 1587.680],
    ["met4", 2231.000, 0.800],
    ["met4", 2258.140, 1587.680],
    ["met4", 2258.140, 0.800],
    ["met4", 2285.280, 1587.680],
    ["met4", 2285.280, 0.800],
    ["met4", 2312.420, 1587.680],
    ["met4", 2312.420, 0.800],
    ["met4", 2339.560, 1587.680],
    ["met4", 2339.560, 0.800],
    ["met4", 2366.700, 1587.680],
    ["met4", 2366.700, 0.800],
    ["met4", 2393.840, 1587.680],
    ["met4", 2393.840, 0.800],
    ["met4", 2420.980, 1587.680],
    ["met4", 2420.980, 0.800],
    ["met4", 2448.120, 1587.680],
    ["met4", 2448.120, 0.800],
    ["met4", 2475.260, 1587.680],
    ["met4", 2475.260, 0.800],
    ["met4", 249.780, 1587.680],
    ["met4", 249.780, 0.800],
    ["met4", 2502.400, 1587.680],
    ["met4", 2502.400, 0.800],
    ["met4", 2529.540, 1587.680],
    ["met4", 2529.540, 0.800],
    ["met4", 2556.680, 1587.680],
    ["met4", 2556.680, 0.800],
    ["met4", 2583.820, 1587.680],
    ["met4", 2583.820, 0.800],
    ["met4", 2610.960, 1587.680],
    ["met4", 2610.960, 0.800],
    ["met4", 2638.100, 1587.680],
    ["met4", 2638.100, 0.800],
    ["met4", 2665.240, 1587.680],
    ["met4", 2665.240, 0.800],
    ["met4", 2692.380, 1587.680],
    ["met4", 2692.380, 0.800],
    ["met4", 2719.520, 1587.680],
    ["met4", 2719.520, 0.800],
    ["met4", 2746.660, 1587.680],
    ["met4", 2746.660, 0.800],
    ["met4", 276.920, 1587.680],
    ["met4", 276.920, 0.800],
    ["met4", 2773.800, 1587.680],
    ["met4", 2773.800, 0.800],
    ["met4", 2800.940, 1587.680],
    ["met4", 2800.940, 0.800],
    ["met4", 2828.080, 1587.680],
    ["met4", 2828.080, 0.800],
    ["met4", 2855.220, 1587.680],
    ["met4", 2855.220, 0.800],
    ["met4", 2882.360, 1587.680],
    ["met4", 2882.360, 0.800],
    ["met4", 2909.500, 1587.680],
    ["met4", 2909.500, 0.800],
    ["met4", 2936.640, 1587.680],
    ["met4", 2936.640, 0.800],
    ["met4", 2963.780, 1587.680],
    ["met4", 2963.780, 0.800],
    ["met4", 2990.920, 1587.680],
    ["met4", 2990.920, 0.800],
    ["met4", 3018.060, 1587.680],
    ["met4", 3018.060, 0.800],
    ["met4", 304.060, 1587.680],
    ["met4", 304.060, 0.800],
    ["met4", 3045.200, 1587.680],
    ["met4", 3045.200, 0.800],
    ["met4", 3072.340, 1587.680],
    ["met4", 3072.340, 0.800],
    ["met4", 3099.480, 1587.680],
    ["met4", 3099.480, 0.800],
    ["met4", 3126.620, 1587.680],
    ["met4", 3126.620, 0.800],
    ["met4", 3153.760, 1587.680],
    ["met4", 3153.760, 0.800],
    ["met4", 32.660, 1587.680],
    ["met4", 32.660, 0.800],
    ["met4", 331.200, 1587.680],
    ["met4", 331.200, 0.800],
    ["met4", 358.340, 1587.680],
    ["met4", 358.340, 0.800],
    ["met4", 385.480, 1587.680],
    ["met4", 385.480, 0.800],
    ["met4", 412.620, 1587.680],
    ["met4", 412.620, 0.800],
    ["met4", 439.760, 1587.680],
    ["met4", 439.760, 0.800],
    ["met4", 466.900, 1587.680],
    ["met4", 466.900, 0.800],
    ["met4", 494.040, 1587.680],
    ["met4", 494.040, 0.800],
    ["met4", 521.180, 1587.680],
    ["met4", 521.180, 0.800],
    ["met4", 548.320, 1587.680],
    ["met4", 548.320, 0.800],
    ["met4", 575.460, 1587.680],
    ["met4", 575.460, 0.800],
    ["met4", 59.800, 1587.680],
    ["met4", 59.800, 0.800],
    ["met4", 602.600, 1587.680],
    ["met4", 602.600, 0.800],
    ["met4", 629.740, 1587.680],
    ["met4", 629.740, 0.800],
    ["met4", 656.880, 1587.680],
    ["met4", 656.880, 0.800],
    ["met4", 684.020, 1587.680],
    ["met4", 684.020, 0.800],
    ["met4", 711.160, 1587.680],
    ["met4", 711.160, 0.800],
    ["met4", 738.300, 1587.680],
    ["met4", 738.300, 0.800],
    ["met4", 765.440, 1587.680],
    ["met4", 765.440, 0.800],
    ["met4", 792.580, 1587.680],
    ["met4", 792.580, 0.800],
    ["met4", 819.720, 1587.680],
    ["met4", 819.720, 0.800],
    ["met4", 846.860, 1587.680],
    ["met4", 846.860, 0.800],
    ["met4", 86.940, 1587.680],
    ["met4", 86.940, 0.800],
    ["met4", 874.000, 1587.680],
    ["met4", 874.000, 0.800],
    ["met4", 901.140, 1587.680],
    ["met4", 901.140, 0.800],
    ["met4", 928.280, 1587.680],
    ["met4", 928.280, 0.800],
    ["met4", 955.420, 1587.680],
    ["met4", 955.420, 0.800],
    ["met4", 982.560, 1587.680],
    ["met4", 982.560, 0.800],
    ["met5", 3163.080, 1011.840],
    ["met5", 3163.080, 1039.040],
    ["met5", 3163.080, 1066.240],
    ["met5", 3163.080, 1093.440],
    ["met5", 3163.080, 1120.640],
    ["met5", 3163.080, 114.240],
    ["met5", 3163.080, 1147.840],
    ["met5", 3163.080, 1175.040],
    ["met5", 3163.080, 1202.240],
    ["met5", 3163.080, 1229.440],
    ["met5", 3163.080, 1256.640],
    ["met5", 3163.080, 1283.840],
    ["met5", 3163.080, 1311.040],
    ["met5", 3163.080, 1338.240],
    ["met5", 3163.080, 1365.440],
    ["met5", 3163.080, 1392.640],
    ["met5", 3163.080, 141.440],
    ["met5", 3163.080, 1419.840],
    ["met5", 3163.080, 1447.040],
    ["met5", 3163.080, 1474.240],
    ["met5", 3163.080, 1501.440],
    ["met5", 3163.080, 1528.640],
    ["met5", 3163.080, 1555.840],
    ["met5", 3163.080, 1583.040],
    ["met5", 3163.080, 168.640],
    ["met5", 3163.080, 195.840],
    ["met5", 3163.080, 223.040],
    ["met5", 3163.080, 250.240],
    ["met5", 3163.080, 277.440],
    ["met5", 3163.080, 304.640],
    ["met5", 3163.080, 32.640],
    ["met5", 3163.080, 331.840],
    ["met5", 3163.080, 359.040],
    ["met5", 3163.080, 386.240],
    ["met5", 3163.080, 413.440],
    ["met5", 3163.080, 440.640],
    ["met5", 3163.080, 467.840],
    ["met5", 3163.080, 495.040],
    ["met5", 3163.080, 522.240],
    ["met5", 3163.080, 549.440],
    ["met5", 3163.080, 576.640],
    ["met5", 3163.080, 59.840],
    ["met5", 3163.080, 603.840],
    ["met5", 3163.080, 631.040],
    ["met5", 3163.080, 658.240],
    ["met5", 3163.080, 685.440],
    ["met5", 3163.080, 712.640],
    ["met5", 3163.080, 739.840],
    ["met5", 3163.080, 767.040],
    ["met5", 3163.080, 794.240],
    ["met5", 3163.080, 821.440],
    ["met5", 3163.080, 848.640],
    ["met5", 3163.080, 87.040],
    ["met5", 3163.080, 875.840],
    ["met5", 3163.080, 903.040],
    ["met5", 3163.080, 930.240],
    ["met5", 3163.080, 957.440],
    ["met5", 3163.080, 984.640],
    ["met5", 0.800, 1011.840],
    ["met5", 0.800, 1039.040],
    ["met5", 0.800, 1066.240],
    ["met5", 0.800, 1093.440],
    ["met5", 0.800, 1120.640],
    ["met5", 0.800, 114.240],
    ["met5", 0.800, 1147.840],
    ["met5", 0.800, 1175.040],
    ["met5", 0.800, 1202.240],
    ["met5", 0.800, 1229.440],
    ["met5", 0.800, 1256.640],
    ["met5", 0.800, 1283.840],
    ["met5", 0.800, 1311.040],
    ["met5", 0.800, 1338.240],
    ["met5", 0.800, 1365.440],
    ["met5", 0.800, 1392.640],
    ["met5", 0.800, 141.440],
    ["met5", 0.800, 1419.840],
    ["met5", 0.800, 1447.040],
    ["met5", 0.800, 1474.240],
    ["met5", 0.800, 1501.440],
    ["met5", 0.800, 1528.640],
    ["met5", 0.800, 1555.840],
    ["met5", 0.800, 1583.040],
    ["met5", 0.800, 168.640],
    ["met5", 0.800, 195.840],
    ["met5", 0.800, 223.040],
    ["met5", 0.800, 250.240],
    ["met5", 0.800, 277.440],
    ["met5", 0.800, 304.640],
    ["met5", 0.800, 32.640],
    ["met5", 0.800, 331.840],
    ["met5", 0.800, 359.040],
    ["met5", 0.800, 386.240],
    ["met5", 0.800, 413.440],
    ["met5", 0.800, 440.640],
    ["met5", 0.800, 467.840],
    ["met5", 0.800, 495.040],
    ["met5", 0.800, 522.240],
    ["met5", 0.800, 549.440],
    ["met5", 0.800, 576.640],
    ["met5", 0.800, 59.840],
    ["met5", 0.800, 603.840],
    ["met5", 0.800, 631.040],
    ["met5", 0.800, 658.240],
    ["met5", 0.800, 685.440],
    ["met5", 0.800, 712.640],
    ["met5", 0.800, 739.840],
    ["met5", 0.800, 767.040],
    ["met5", 0.800, 794.240],
    ["met5", 0.800, 821.440],
    ["met5", 0.800, 848.640],
    ["met5", 0.800, 87.040],
    ["met5", 0.800, 875.840],
    ["met5", 0.800, 903.040],
    ["met5", 0.800, 930.240],
    ["met5", 0.800, 957.440],
    ["met5", 0.800, 984.640],
]
sources.vssd1 = [
    ["met4", 100.510, 1587.680],
    ["met4", 100.510, 0.800],
    ["met4", 1023.270, 1587.680],
    ["met4", 1023.270, 0.800],
    ["met4", 1050.410, 1587.680],
    ["met4", 1050.410, 0.800],
    ["met4", 1077.550, 1587.680],
    ["met4", 1077.550, 0.800],
    ["met4", 1104.690, 1587.680],
    ["met4", 1104.690, 0.800],
    ["met4", 1131.830, 1587.680],
    ["met4", 1131.830, 0.800],
    ["met4", 1158.970, 1587.680],
    ["met4", 1158.970, 0.800],
    ["met4", 1186.110, 1587.680],
    ["met4", 1186.110, 0.800],
    ["met4", 1213.250, 1587.680],
    ["met4", 1213.250, 0.800],
    ["met4", 1240.390, 1587.680],
    ["met4", 1240.390, 0.800],
    ["met4", 1267.530, 1587.680],
    ["met4", 1267.530, 0.800],
    ["met4", 127.650, 1587.680],
    ["met4", 127.650, 0.800],
    ["met4", 1294.670, 1587.680],
    ["met4", 1294.670, 0.800],
    ["met4", 1321.810, 1587.680],
    ["met4", 1321.810, 0.800],
    ["met4", 1348.950, 1587.680],
    ["met4", 1348.950, 0.800],
    ["met4", 1376.090, 1587.680],
    ["met4", 1376.090, 0.800],
    ["met4", 1403.230, 1587.680],
    ["met4", 1403.230, 0.800],
    ["met4", 1430.370, 1587.680],
    ["met4", 1430.370, 0.800],
    ["met4", 1457.510, 1587.680],
    ["met4", 1457.510, 0.800],
    ["met4", 1484.650, 1587.680],
    ["met4", 1484.650, 0.800],
    ["met4", 1511.790, 1587.680],
    ["met4", 1511.790, 0.800],
    ["met4", 1538.930, 1587.680],
    ["met4", 1538.930, 0.800],
    ["met4", 154.790, 1587.680],
    ["met4", 154.790, 0.800],
    ["met4", 1566.070, 1587.680],
    ["met4", 1566.070, 0.800],
    ["met4", 1593.210, 1587.680],
    ["met4", 1593.210, 0.800],
    ["met4", 1620.350, 1587.680],
    ["met4", 1620.350, 0.800],
    ["met4", 1647.490, 1587.680],
    ["met4", 1647.490, 0.800],
    ["met4", 1674.630, 1587.680],
    ["met4", 1674.630, 0.800],
    ["met4", 1701.770, 1587.680],
    ["met4", 1701.770, 0.800],
    ["met4", 1728.910, 1587.680],
    ["met4", 1728.910, 0.800],
    ["met4", 1756.050, 1587.680],
    ["met4", 1756.050, 0.800],
    ["met4", 1783.190, 1587.680],
    ["met4", 1783.190, 0.800],
    ["met4", 1810.330, 1587.680],
    ["met4", 1810.330, 0.800],
    ["met4", 181.930, 1587.680],
    ["met4", 181.930, 0.800],
    ["met4", 1837.470, 1587.680],
    ["met4", 1837.470, 0.800],
    ["met4", 1864.610, 1587.680],
    ["met4", 1864.610, 0.800],
    ["met4", 1891.750, 1587.680],
    ["met4", 1891.750, 0.800],
    ["met4", 19.090, 1587.680],
    ["met4", 19.090, 0.800],
    ["met4", 1918.890, 1587.680],
    ["met4", 1918.890, 0.800],
    ["met4", 1946.030, 1587.680],
    ["met4", 1946.030, 0.800],
    ["met4", 1973.170, 1587.680],
    ["met4", 1973.170, 0.800],
    ["met4", 2000.310, 1587.680],
    ["met4", 2000.310, 0.800],
    ["met4", 2027.450, 1587.680],
    ["met4", 2027.450, 0.800],
    ["met4", 2054.590, 1587.680],
    ["met4", 2054.590, 0.800],
    ["met4", 2081.730, 1587.680],
    ["met4", 2081.730, 0.800],
    ["met4", 209.070, 1587.680],
    ["met4", 209.070, 0.800],
    ["met4", 2108.870, 1587.680],
    ["met4", 2108.870, 0.800],
    ["met4", 2136.010, 1587.680],
    ["met4", 2136.010, 0.800],
    ["met4", 2163.150, 1587.680],
    ["met4", 2163.150, 0.800],
    ["met4", 2190.290, 1587.680],
    ["met4", 2190.290, 0.800],
    ["met4", 2217.430, 1587.680],
    ["met4", 2217.430, 0.800],
    ["met4", 2244.570, 1587.680],
    ["met4", 2244.570, 0.800],
    ["met4", 2271.710, 1587.680],
    ["met4", 2271.710, 0.800],
    ["met4", 2298.850, 1587.680],
    ["met4", 2298.850, 0.800],
    ["met4", 2325.990, 1587.680],
    ["met4", 2325.990, 0.800],
    ["met4", 2353.130, 1587.680],
    ["met4", 2353.130, 0.800],
    ["met4", 236.210, 1587.680],
    ["met4", 236.210, 0.800],
    ["met4", 2380.270, 1587.680],
    ["met4", 2380.270, 0.800],
    ["met4", 2407.410, 1587.680],
    ["met4", 2407.410, 0.800],
    ["met4", 2434.550, 1587.680],
    ["met4", 2434.550, 0.800],
    ["met4", 2461.690, 1587.680],
    ["met4", 2461.690, 0.800],
    ["met4", 2488.830, 1587.680],
    ["met4", 2488.830, 0.800],
    ["met4", 2515.970, 1587.680],
    ["met4", 2515.970, 0.800],
    ["met4", 2543.110, 1587.680],
    ["met4", 2543.110, 0.800],
    ["met4", 2570.250, 1587.680],
    ["met4", 2570.250, 0.800],
    ["met4", 2597.390, 1587.680],
    ["met4", 2597.390, 0.800],
    ["met4", 2624.530, 1587.680],
    ["met4", 2624.530, 0.800],
    ["met4", 263.350, 1587.680],
    ["met4", 263.350, 0.800],
    ["met4", 2651.670, 1587.680],
    ["met4", 2651.670, 0.800],
    ["met4", 2678.810, 1587.680],
    ["met4", 2678.810, 0.800],
    ["met4", 2705.950, 1587.680],
    ["met4", 2705.950, 0.800],
    ["met4", 2733.090, 1587.680],
    ["met4", 2733.090, 0.800],
    ["met4", 2760.230, 1587.680],
    ["met4", 2760.230, 0.800],
    ["met4", 2787.370, 1587.680],
    ["met4", 2787.370, 0.800],
    ["met4", 2814.510, 1587.680],
    ["met4", 2814.510, 0.800],
    ["met4", 2841.650, 1587.680],
    ["met4", 2841.650, 0.800],
    ["met4", 2868.790, 1587.680],
    ["met4", 2868.790, 0.800],
    ["met4", 2895.930, 1587.680],
    ["met4", 2895.930, 0.800],
    ["met4", 290.490, 1587.680],
    ["met4", 290.490, 0.800],
    ["met4", 2923.070, 1587.680],
    ["met4", 2923.070, 0.800],
    ["met4", 2950.210, 1587.680],
    ["met4", 2950.210, 0.800],
    ["met4", 2977.350, 1587.680],
    ["met4", 2977.350, 0.800],
    ["met4", 3004.490, 1587.680],
    ["met4", 3004.490, 0.800],
    ["met4", 3031.630, 1587.680],
    ["met4", 3031.630, 0.800],
    ["met4", 3058.770, 1587.680],
    ["met4", 3058.770, 0.800],
    ["met4", 3085.910, 1587.680],
    ["met4", 3085.910, 0.800],
    ["met4", 3113.050, 1587.680],
    ["met4", 3113.050, 0.800],
    ["met4", 3140.190, 1587.680],
    ["met4", 3140.190, 0.800],
    ["met4", 317.630, 1587.680],
    ["met4", 317.630, 0.800],
    ["met4", 344.770, 1587.680],
    ["met4", 344.770, 0.800],
    ["met4", 371.910, 1587.680],
    ["met4", 371.910, 0.800],
    ["met4", 399.050, 1587.680],
    ["met4", 399.050, 0.800],
    ["met4", 426.190, 1587.680],
    ["met4", 426.190, 0.800],
    ["met4", 453.330, 1587.680],
    ["met4", 453.330, 0.800],
    ["met4", 46.230, 1587.680],
    ["met4", 46.230, 0.800],
    ["met4", 480.470, 1587.680],
    ["met4", 480.470, 0.800],
    ["met4", 507.610, 1587.680],
    ["met4", 507.610, 0.800],
    ["met4", 534.750, 1587.680],
    ["met4", 534.750, 0.800],
    ["met4", 561.890, 1587.680],
    ["met4", 561.890, 0.800],
    ["met4", 589.030, 1587.680],
    ["met4", 589.030, 0.800],
    ["met4", 616.170, 1587.680],
    ["met4", 616.170, 0.800],
    ["met4", 643.310, 1587.680],
    ["met4", 643.310, 0.800],
    ["met4", 670.450, 1587.680],
    ["met4", 670.450, 0.800],
    ["met4", 697.590, 1587.680],
    ["met4", 697.590, 0.800],
    ["met4", 724.730, 1587.680],
    ["met4", 724.730, 0.800],
    ["met4", 73.370, 1587.680],
    ["met4", 73.370, 0.800],
    ["met4", 751.870, 1587.680],
    ["met4", 751.870, 0.800],
    ["met4", 779.010, 1587.680],
    ["met4", 779.010, 0.800],
    ["met4", 806.150, 1587.680],
    ["met4", 806.150, 0.800],
    ["met4", 833.290, 1587.680],
    ["met4", 833.290, 0.800],
    ["met4", 860.430, 1587.680],
    ["met4", 860.430, 0.800],
    ["met4", 887.570, 1587.680],
    ["met4", 887.570, 0.800],
    ["met4", 914.710, 1587.680],
    ["met4", 914.710, 0.800],
    ["met4", 941.850, 1587.680],
    ["met4", 941.850, 0.800],
    ["met4", 968.990, 1587.680],
    ["met4", 968.990, 0.800],
    ["met4", 996.130, 1587.680],
    ["met4", 996.130, 0.800],
    ["met5", 3163.080, 100.640],
    ["met5", 3163.080, 1025.440],
    ["met5", 3163.080, 1052.640],
    ["met5", 3163.080, 1079.840],
    ["met5", 3163.080, 1107.040],
    ["met5", 3163.080, 1134.240],
    ["met5", 3163.080, 1161.440],
    ["met5", 3163.080, 1188.640],
    ["met5", 3163.080, 1215.840],
    ["met5", 3163.080, 1243.040],
    ["met5", 3163.080, 1270.240],
    ["met5", 3163.080, 127.840],
    ["met5", 3163.080, 1297.440],
    ["met5", 3163.080, 1324.640],
    ["met5", 3163.080, 1351.840],
    ["met5", 3163.080, 1379.040],
    ["met5", 3163.080, 1406.240],
    ["met5", 3163.080, 1433.440],
    ["met5", 3163.080, 1460.640],
    ["met5", 3163.080, 1487.840],
    ["met5", 3163.080, 1515.040],
    ["met5", 3163.080, 1542.240],
    ["met5", 3163.080, 155.040],
    ["met5", 3163.080, 1569.440],
    ["met5", 3163.080, 182.240],
    ["met5", 3163.080, 19.040],
    ["met5", 3163.080, 209.440],
    ["met5", 3163.080, 236.640],
    ["met5", 3163.080, 263.840],
    ["met5", 3163.080, 291.040],
    ["met5", 3163.080, 318.240],
    ["met5", 3163.080, 345.440],
    ["met5", 3163.080, 372.640],
    ["met5", 3163.080, 399.840],
    ["met5", 3163.080, 427.040],
    ["met5", 3163.080, 454.240],
    ["met5", 3163.080, 46.240],
    ["met5", 3163.080, 481.440],
    ["met5", 3163.080, 508.640],
    ["met5", 3163.080, 535.840],
    ["met5", 3163.080, 563.040],
    ["met5", 3163.080, 590.240],
    ["met5", 3163.080, 617.440],
    ["met5", 3163.080, 644.640],
    ["met5", 3163.080, 671.840],
    ["met5", 3163.080, 699.040],
    ["met5", 3163.080, 726.240],
    ["met5", 3163.080, 73.440],
    ["met5", 3163.080, 753.440],
    ["met5", 3163.080, 780.640],
    ["met5", 3163.080, 807.840],
    ["met5", 3163.080, 835.040],
    ["met5", 3163.080, 862.240],
    ["met5", 3163.080, 889.440],
    ["met5", 3163.080, 916.640],
    ["met5", 3163.080, 943.840],
    ["met5", 3163.080, 971.040],
    ["met5", 3163.080, 998.240],
    ["met5", 0.800, 100.640],
    ["met5", 0.800, 1025.440],
    ["met5", 0.800, 1052.640],
    ["met5", 0.800, 1079.840],
    ["met5", 0.800, 1107.040],
    ["met5", 0.800, 1134.240],
    ["met5", 0.800, 1161.440],
    ["met5", 0.800, 1188.640],
    ["met5", 0.800, 1215.840],
    ["met5", 0.800, 1243.040],
    ["met5", 0.800, 1270.240],
    ["met5", 0.800, 127.840],
    ["met5", 0.800, 1297.440],
    ["met5", 0.800, 1324.640],
    ["met5", 0.800, 1351.840],
    ["met5", 0.800, 1379.040],
    ["met5", 0.800, 1406.240],
    ["met5", 0.800, 1433.440],
    ["met5", 0.800, 1460.640],
    ["met5", 0.800, 1487.840],
    ["met5", 0.800, 1515.040],
    ["met5", 0.800, 1542.240],
    ["met5", 0.800, 155.040],
    ["met5", 0.800, 1569.440],
    ["met5", 0.800, 182.240],
    ["met5", 0.800, 19.040],
    ["met5", 0.800, 209.440],
    ["met5", 0.800, 236.640],
    ["met5", 0.800, 263.840],
    ["met5", 0.800, 291.040],
    ["met5", 0.800, 318.240],
    ["met5", 0.800, 345.440],
    ["met5", 0.800, 372.640],
    ["met5", 0.800, 399.840],
    ["met5", 0.800, 427.040],
    ["met5", 0.800, 454.240],
    ["met5", 0.800, 46.240],
    ["met5", 0.800, 481.440],
    ["met5", 0.800, 508.640],
    ["met5", 0.800, 535.840],
    ["met5", 0.800, 563.040],
    ["met5", 0.800, 590.240],
    ["met5", 0.800, 617.440],
    ["met5", 0.800, 644.640],
    ["met5", 0.800, 671.840],
    ["met5", 0.800, 699.040],
    ["met5", 0.800, 726.240],
    ["met5", 0.800, 73.440],
    ["met5", 0.800, 753.440],
    ["met5", 0.800, 780.640],
    ["met5", 0.800, 807.840],
    ["met5", 0.800, 835.040],
    ["met5", 0.800, 862.240],
    ["met5", 0.800, 889.440],
    ["met5", 0.800, 916.640],
    ["met5", 0.800, 943.840],
    ["met5", 0.800, 971.040],
    ["met5", 0.800, 998.240],
]

