include = "signoff/dwb.limits.toml"
name = "dwb-eco1"
patience = 3

# Sign-off takes the files of design.json from the project's root, so make writes this copy of the
# patched design.json with every path into the patched copy (make eco-source).
design = "build/eco/design.json"

[files]
synth = "build/eco/build/synth/dwb.synth.v"
def = "build/eco/layout/dwb_eco1.def"
gds = "build/eco/layout/dwb_eco1.gds"

[[mode]]
name = "func"
sdc = ["constraints/dwb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwb_shift.sdc"]

# plain-write models, since the kit's views OR every write into the row
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after placement"

[power]
workload = "test=workload,seed=1"

# Release 1.0's final DEF stands for the database that the ECO starts from, because sign-off's
# OpenROAD cannot read the router's .odb (schema revision 0.139 against its 0.129).
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
# The register that the patch adds is a new sink of the clock tree, and the other names are the
# release's gates of the changed registers' old cones, which the ECO removes as dead logic. The ECO's
# report build/eco/layout/reports/eco_cells.rpt lists them with their cells.
except = [
  "u_config.second_counter_write$_DFF_P_", "_078889_", "_078890_", "_078891_", "_078892_",
  "_078893_", "_078894_", "_078895_", "_078896_", "_078897_", "_078898_", "_078899_", "_078900_",
  "_078901_", "_078902_", "_079382_", "_079383_", "_079384_", "_079385_", "_079386_", "_079387_",
  "_079388_", "_079398_", "_079407_", "_079408_", "_079409_", "_079410_", "_079411_", "_079412_",
  "_079413_", "_079415_", "_079416_", "_079417_", "_079418_", "_079419_", "_079420_", "_079421_",
  "_079422_", "_079423_", "_079424_", "_079425_", "_079426_", "_079427_", "_079428_", "_079429_",
  "_079430_", "_079431_", "_079432_", "_079433_", "_079434_", "_079435_", "_079436_", "_079437_",
  "_079438_", "_079439_", "_079440_", "_079441_", "_079491_", "_079492_", "_079493_", "_079494_",
  "_079495_", "_079496_", "_079497_", "_079498_", "_079499_", "_079500_", "_079501_", "_079502_",
  "_079503_", "_079504_", "_079505_", "_079506_", "_079507_", "_079508_", "_079509_", "_079510_",
  "_079511_", "_079512_", "_079513_", "_079514_", "_079515_", "_079516_", "_079519_", "_079520_",
  "_079521_", "_079522_", "_079523_", "_079524_", "_079525_", "_079526_", "_079527_", "_079528_",
  "_079529_", "_079530_", "_079531_", "_079532_", "_079533_", "_079534_", "_079535_", "_079536_",
  "_080022_", "_080023_", "_080024_", "_080025_", "_080026_", "_080027_", "_080029_", "_080030_",
  "_080031_", "_080032_", "_080033_", "_080034_", "_080035_", "_080036_", "_080037_", "_080038_",
  "_086538_", "_086539_", "_086540_", "_086541_", "_093076_", "_093251_", "_093252_", "_093253_",
  "_093254_", "_093255_", "_093256_", "_093257_", "_093258_", "_093259_", "_093260_", "_093261_",
  "_093262_", "_093263_", "_093264_", "_093265_", "_093266_", "_093267_", "_093268_", "_093269_",
  "_093270_", "_093271_", "_093272_", "_093273_", "_093274_", "_093275_", "_093276_", "_093277_",
  "_093278_", "_093279_", "_093280_", "_093281_", "_093282_", "_093283_", "_093284_", "_093285_",
  "_093286_", "_093287_", "_093288_", "_093289_", "_093290_", "_093291_", "_093292_", "_093293_",
  "_093294_", "_093295_", "_093296_", "_093297_", "_093298_", "_093299_", "_093300_", "_093301_",
  "_093302_", "_093303_", "_093304_", "_093305_", "_093306_", "_093307_", "_093308_", "_093309_",
  "_093310_", "_093311_", "_093312_", "_093313_", "_093314_", "_093315_", "_093316_", "_093317_",
  "_093318_", "_093319_", "_093320_", "_093321_", "_093322_", "_093323_", "_093324_", "_093325_",
  "_093326_", "_093327_", "_093328_", "_093329_", "_093330_", "_093331_", "_093332_", "_093333_",
  "_093334_", "_093335_", "_093336_", "_093337_", "_093338_", "_093339_", "_093340_", "_093341_",
  "_093342_", "_093343_", "_093344_", "_093345_", "_093346_", "_093347_", "_093348_", "_093349_",
  "_093350_", "_093351_", "_093352_", "_093353_", "_093354_", "_093355_", "_093356_", "_093357_",
  "_093358_", "_093359_", "_093360_", "_093361_", "_093362_", "_093363_", "_093364_", "_093365_",
  "_093366_", "_093367_", "_093368_", "_093369_", "_093370_", "_093371_", "_093372_", "_093373_",
  "_093374_", "_093375_", "_093376_", "_093377_", "_093378_", "_093379_", "_093380_", "_093381_",
  "_093667_", "_093668_", "_094055_", "_094056_", "_094057_", "_094058_", "_094059_", "_094060_",
  "_094061_", "_094062_", "_094063_", "_094064_", "_094065_", "_094066_", "_094142_", "_094143_",
  "_094144_", "_094145_", "_094146_", "_094147_", "_094148_", "_094149_", "_094150_", "_094151_",
  "_094152_", "_094153_", "_094154_", "_094155_", "_094156_", "_094157_", "_094158_", "_094161_",
  "_094246_", "_094381_", "_094382_", "_094383_", "_094384_", "_094385_", "_094386_", "_094387_",
  "_094388_", "_094389_", "_094390_", "_094391_", "_094392_", "_094393_", "_094394_", "_094395_",
  "_094396_", "_094397_", "_094398_", "_094399_", "_094400_", "_094401_", "_094402_", "_094403_",
  "_094404_", "_094405_", "_094406_", "_094407_", "_094408_", "_094409_", "_094410_", "_094411_",
  "_094412_", "_094413_", "_094414_", "_094415_", "_094416_", "_094417_", "_094418_", "_094419_",
  "_094420_", "_094421_", "_094422_", "_094423_", "_094424_", "_094425_", "_094426_", "_094427_",
  "_094428_", "_094429_", "_094430_", "_094431_", "_094432_", "_094433_", "_094434_", "_101824_",
  "_101825_", "_101826_", "_105100_", "_105101_", "_105102_", "_105103_", "_105104_", "_105105_",
  "_105106_", "_105107_", "_105108_", "_105109_", "_105110_", "_105111_", "_105112_", "_105113_",
  "_105114_", "_105115_", "_105116_", "_105411_", "_105592_", "_105621_", "_105627_", "_105628_",
  "_105654_", "_105683_", "_105713_", "_105714_", "_105872_", "_110489_", "_110490_", "_110491_",
  "_110492_", "_110493_", "_110494_", "_110495_", "_110496_", "_110497_", "_110498_", "_110499_",
  "_110500_", "_110507_", "_110734_", "_110735_", "_110759_", "_110939_", "_110940_",
  "rebuffer8171", "rebuffer8365", "rebuffer9498", "rebuffer9499", "rebuffer9617", "rebuffer9618",
  "rebuffer12886", "remap13514", "rebuffer13746"
]
reason = "u_config.second_counter_write is the register that the patch adds, clocked by the second stage's clock gate; every other name is a gate of release 1.0 that drove only the old next state of the counters or of first_bad and was removed as dead"

[[goal]]
figure = "cells_moved"
max = 0

# twice the estimate of 600 cells from the changed registers' cones (Runs, Release 1.1 ECO)
[[goal]]
figure = "cells_added"
max = 1200
