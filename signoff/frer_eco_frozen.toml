# ==============================================================================
# frer_eco_frozen.toml - Cells the arbiter ECO takes out, moves or adds as sinks
# ==============================================================================

# Written by flow/scripts/eco_frozen.py from the release 1.1 DEF and the ECO
# DEF (make eco-frozen); sign-off's rebuilt check holds it equal to a fresh
# copy.

[frozen]
start  = "build/flow/eco/frer.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The ECO takes out the gates of the changed cones that no longer drive anything, with their hold cells and antenna diodes, and hangs each new register on a leaf of the core tree. Every other cell keeps its place, and the tree its cells."
except = [
  # 557 cells taken out
  "_050159_",
  "_050160_",
  "_050161_",
  "_050162_",
  "_050163_",
  "_050165_",
  "_050166_",
  "_050167_",
  "_050168_",
  "_050169_",
  "_050172_",
  "_050175_",
  "_050176_",
  "_050177_",
  "_050178_",
  "_050179_",
  "_050180_",
  "_050181_",
  "_050182_",
  "_050183_",
  "_050184_",
  "_050186_",
  "_050188_",
  "_050189_",
  "_050190_",
  "_050191_",
  "_050192_",
  "_050193_",
  "_050194_",
  "_050195_",
  "_050196_",
  "_050197_",
  "_050198_",
  "_050199_",
  "_050200_",
  "_050201_",
  "_050202_",
  "_050203_",
  "_050204_",
  "_050205_",
  "_050206_",
  "_050207_",
  "_050208_",
  "_050209_",
  "_050211_",
  "_050212_",
  "_050215_",
  "_050216_",
  "_050218_",
  "_050219_",
  "_050220_",
  "_050222_",
  "_050223_",
  "_050224_",
  "_050225_",
  "_050226_",
  "_050227_",
  "_050228_",
  "_054063_",
  "_054064_",
  "_054065_",
  "_054066_",
  "_054067_",
  "_054068_",
  "_054069_",
  "_054070_",
  "_054071_",
  "_054102_",
  "_059105_",
  "_059106_",
  "_059111_",
  "_059112_",
  "_059113_",
  "_059114_",
  "_059115_",
  "_059116_",
  "_059119_",
  "_059120_",
  "_059121_",
  "_059122_",
  "_059123_",
  "_059125_",
  "_059126_",
  "_059128_",
  "_059129_",
  "_059133_",
  "_059134_",
  "_059135_",
  "_059136_",
  "_059137_",
  "_059138_",
  "_059139_",
  "_059140_",
  "_059142_",
  "_059143_",
  "_059144_",
  "_059145_",
  "_059146_",
  "_060167_",
  "_060168_",
  "_060169_",
  "_060170_",
  "_063796_",
  "_063797_",
  "_063798_",
  "_063801_",
  "_063802_",
  "_063803_",
  "_063804_",
  "_063805_",
  "_063806_",
  "_063807_",
  "_063810_",
  "_063811_",
  "_063813_",
  "_063814_",
  "_063816_",
  "_063817_",
  "_063818_",
  "_063820_",
  "_063821_",
  "_063822_",
  "_063823_",
  "_063824_",
  "_063826_",
  "_063827_",
  "_063828_",
  "_063830_",
  "_063832_",
  "_063833_",
  "_063834_",
  "_063835_",
  "_063836_",
  "_063837_",
  "_063839_",
  "_063840_",
  "_063842_",
  "_063843_",
  "_063844_",
  "_063845_",
  "_063847_",
  "_068372_",
  "_068373_",
  "_068374_",
  "_068375_",
  "_068376_",
  "_068377_",
  "_068381_",
  "_068382_",
  "_068383_",
  "_068384_",
  "_068385_",
  "_068386_",
  "_068388_",
  "_068390_",
  "_068391_",
  "_068392_",
  "_068393_",
  "_068394_",
  "_068395_",
  "_068397_",
  "_068398_",
  "_068399_",
  "_068400_",
  "_068401_",
  "_068402_",
  "_068403_",
  "_068404_",
  "_068405_",
  "_068406_",
  "_068407_",
  "_068408_",
  "_068409_",
  "_068410_",
  "_068714_",
  "_068715_",
  "_069683_",
  "_069684_",
  "_069685_",
  "_069686_",
  "_069687_",
  "_069688_",
  "_069689_",
  "_074391_",
  "_074393_",
  "_074394_",
  "_076066_",
  "_076067_",
  "_076170_",
  "_076171_",
  "_076172_",
  "_076174_",
  "_076176_",
  "_076195_",
  "_076196_",
  "_076197_",
  "_076198_",
  "_076199_",
  "_076200_",
  "_076201_",
  "_076202_",
  "_076203_",
  "_076204_",
  "_076989_",
  "_076990_",
  "_076991_",
  "_076992_",
  "_077016_",
  "_077017_",
  "_077018_",
  "_077020_",
  "_077021_",
  "_077024_",
  "_077025_",
  "_077026_",
  "_077028_",
  "_077029_",
  "_077030_",
  "_077031_",
  "_077034_",
  "_077035_",
  "_077036_",
  "_077038_",
  "_077042_",
  "_077043_",
  "_077044_",
  "_077045_",
  "_077047_",
  "_077048_",
  "_077343_",
  "_077344_",
  "_077345_",
  "_077346_",
  "_077347_",
  "_077348_",
  "_077349_",
  "_077350_",
  "_077351_",
  "_077352_",
  "_077353_",
  "_077354_",
  "_077355_",
  "_077356_",
  "_077366_",
  "_077367_",
  "_077368_",
  "_077551_",
  "_077556_",
  "_077558_",
  "_077559_",
  "_077560_",
  "_079951_",
  "_079952_",
  "_079953_",
  "_079954_",
  "_080376_",
  "_080632_",
  "_080637_",
  "load_slew32478",
  "load_slew32479",
  "load_slew32567",
  "rebuffer10047",
  "rebuffer10917",
  "rebuffer11878",
  "rebuffer13349",
  "rebuffer13350",
  "rebuffer13351",
  "rebuffer13353",
  "rebuffer13354",
  "rebuffer13356",
  "rebuffer13357",
  "rebuffer13359",
  "rebuffer13361",
  "rebuffer13362",
  "rebuffer13363",
  "rebuffer13364",
  "rebuffer14122",
  "rebuffer14509",
  "rebuffer15209",
  "rebuffer16008",
  "rebuffer16362",
  "rebuffer16671",
  "rebuffer16673",
  "rebuffer16675",
  "rebuffer17261",
  "rebuffer17269",
  "rebuffer17271",
  "rebuffer17272",
  "rebuffer17273",
  "rebuffer17274",
  "rebuffer17671",
  "rebuffer18517",
  "rebuffer18518",
  "rebuffer18647",
  "rebuffer18901",
  "rebuffer18902",
  "rebuffer18907",
  "rebuffer18908",
  "rebuffer19136",
  "rebuffer19137",
  "rebuffer19154",
  "rebuffer19293",
  "rebuffer19507",
  "rebuffer19591",
  "rebuffer19699",
  "rebuffer19701",
  "rebuffer19735",
  "rebuffer19870",
  "rebuffer19974",
  "rebuffer19982",
  "rebuffer19983",
  "rebuffer19984",
  "rebuffer19985",
  "rebuffer19987",
  "rebuffer19988",
  "rebuffer19989",
  "rebuffer20229",
  "rebuffer20244",
  "rebuffer20245",
  "rebuffer20249",
  "rebuffer20253",
  "rebuffer20340",
  "rebuffer20360",
  "rebuffer20427",
  "rebuffer20735",
  "rebuffer20829",
  "rebuffer21102",
  "rebuffer25356",
  "rebuffer25381",
  "rebuffer26847",
  "rebuffer26848",
  "rebuffer26850",
  "rebuffer26851",
  "rebuffer26852",
  "rebuffer26853",
  "rebuffer26854",
  "rebuffer26855",
  "rebuffer26856",
  "rebuffer26857",
  "rebuffer26858",
  "rebuffer26859",
  "rebuffer26864",
  "rebuffer26865",
  "rebuffer26866",
  "rebuffer26867",
  "rebuffer26870",
  "rebuffer26871",
  "rebuffer26876",
  "rebuffer26877",
  "rebuffer26878",
  "rebuffer26879",
  "rebuffer26880",
  "rebuffer26881",
  "rebuffer29637",
  "rebuffer29734",
  "rebuffer30091",
  "rebuffer30095",
  "rebuffer30223",
  "rebuffer30225",
  "rebuffer30226",
  "rebuffer30906",
  "rebuffer31021",
  "rebuffer31022",
  "rebuffer33120",
  "rebuffer33121",
  "rebuffer33122",
  "rebuffer33123",
  "rebuffer33145",
  "rebuffer34087",
  "rebuffer34215",
  "rebuffer34356",
  "rebuffer34463",
  "rebuffer34464",
  "rebuffer34465",
  "rebuffer34466",
  "rebuffer34467",
  "rebuffer34468",
  "rebuffer34469",
  "rebuffer34851",
  "rebuffer34852",
  "rebuffer34874",
  "rebuffer34886",
  "rebuffer34887",
  "rebuffer34916",
  "rebuffer34992",
  "rebuffer35211",
  "rebuffer35212",
  "rebuffer40717",
  "rebuffer40718",
  "rebuffer41356",
  "rebuffer41357",
  "rebuffer41375",
  "rebuffer41397",
  "rebuffer41405",
  "rebuffer41406",
  "rebuffer41454",
  "rebuffer41455",
  "rebuffer42496",
  "rebuffer42649",
  "rebuffer42650",
  "rebuffer42651",
  "rebuffer42652",
  "rebuffer42798",
  "rebuffer44221",
  "rebuffer44222",
  "rebuffer44263",
  "rebuffer5136",
  "rebuffer5137",
  "rebuffer5142",
  "rebuffer5152",
  "rebuffer5153",
  "rebuffer5154",
  "rebuffer5155",
  "rebuffer5158",
  "rebuffer5162",
  "rebuffer5163",
  "rebuffer5164",
  "rebuffer5165",
  "rebuffer5166",
  "rebuffer5172",
  "rebuffer5175",
  "rebuffer5176",
  "rebuffer5177",
  "rebuffer5178",
  "rebuffer5179",
  "rebuffer5181",
  "rebuffer5184",
  "rebuffer5185",
  "rebuffer5186",
  "rebuffer5188",
  "rebuffer5189",
  "rebuffer5190",
  "rebuffer5191",
  "rebuffer5193",
  "rebuffer5194",
  "rebuffer5195",
  "rebuffer5196",
  "rebuffer5197",
  "rebuffer5198",
  "rebuffer5202",
  "rebuffer5203",
  "rebuffer5205",
  "rebuffer5210",
  "rebuffer5211",
  "rebuffer5213",
  "rebuffer5214",
  "rebuffer5216",
  "rebuffer5217",
  "rebuffer5218",
  "rebuffer5219",
  "rebuffer5221",
  "rebuffer5227",
  "rebuffer5230",
  "rebuffer5349",
  "rebuffer5528",
  "rebuffer718",
  "rebuffer9271",
  "remap35711",
  "remap35712",
  "remap35859",
  "remap37474",
  "remap37757",
  "remap38116",
  "remap38117",
  "remap38120",
  "remap38121",
  "remap38123",
  "remap38124",
  "remap38504",
  "remap38505",
  "remap38507",
  "remap38508",
  "remap38509",
  "remap38510",
  "remap38512",
  "remap38513",
  "remap38521",
  "remap38522",
  "remap38900",
  "remap38901",
  "remap38902",
  "remap38904",
  "remap38905",
  "remap38908",
  "remap38909",
  "remap38910",
  "remap38912",
  "remap38913",
  "remap39480",
  "remap39481",
  "remap39482",
  "remap39483",
  "remap39484",
  "remap39485",
  "remap39637",
  "remap39638",
  "remap39639",
  "remap39640",
  "remap39641",
  "remap39642",
  "remap39663",
  "remap39688",
  "remap39689",
  "remap39690",
  "remap39691",
  "remap39693",
  "remap39694",
  "remap39695",
  "remap39874",
  "remap39875",
  "remap39876",
  "remap39877",
  "remap39878",
  "remap39879",
  "remap39881",
  "remap39882",
  "remap39883",
  "remap39884",
  "remap39885",
  "remap39886",
  "remap40130",
  "remap40131",
  "remap40132",
  "remap40133",
  "remap40134",
  "remap40135",
  "remap40164",
  "remap40165",
  "remap40166",
  "remap40167",
  "remap40170",
  "remap40171",
  "remap40173",
  "remap40174",
  "remap40175",
  "remap40176",
  "remap40177",
  "remap40178",
  "remap40180",
  "remap40181",
  "remap40195",
  "remap40196",
  "remap40204",
  "remap40234",
  "remap40353",
  "remap40360",
  "remap40361",
  "remap43040",
  "remap43491",
  "remap43683",
  "remap43684",
  "remap43749",
  "remap43860",
  "remap43874",
  "remap43875",
  "remap43877",
  "remap43878",
  # 12 cells moved
  "_045092_",
  "_077263_",
  "_080389_",
  "_080491_",
  "rebuffer18218",
  "rebuffer26273",
  "rebuffer26892",
  "rebuffer30936",
  "rebuffer5320",
  "rebuffer5501",
  "rebuffer9679",
  "remap37935",
  # 52 cells tree sinks added or taken out
  "u_output_arbiter.arrival_timer[0]$_DFFE_PP0P_",
  "u_output_arbiter.arrival_timer[10]$_DFFE_PP0P_",
  "u_output_arbiter.arrival_timer[11]$_DFFE_PP0P_",
  "u_output_arbiter.arrival_timer[12]$_DFFE_PP0P_",
  "u_output_arbiter.arrival_timer[13]$_DFFE_PP0P_",
  "u_output_arbiter.arrival_timer[14]$_DFFE_PP0P_",
  "u_output_arbiter.arrival_timer[15]$_DFFE_PP0P_",
  "u_output_arbiter.arrival_timer[16]$_DFFE_PP0P_",
  "u_output_arbiter.arrival_timer[17]$_DFFE_PP0P_",
  "u_output_arbiter.arrival_timer[18]$_DFFE_PP0P_",
  "u_output_arbiter.arrival_timer[19]$_DFFE_PP0P_",
  "u_output_arbiter.arrival_timer[1]$_DFFE_PP0P_",
  "u_output_arbiter.arrival_timer[2]$_DFFE_PP0P_",
  "u_output_arbiter.arrival_timer[3]$_DFFE_PP0P_",
  "u_output_arbiter.arrival_timer[4]$_DFFE_PP0P_",
  "u_output_arbiter.arrival_timer[5]$_DFFE_PP0P_",
  "u_output_arbiter.arrival_timer[6]$_DFFE_PP0P_",
  "u_output_arbiter.arrival_timer[7]$_DFFE_PP0P_",
  "u_output_arbiter.arrival_timer[8]$_DFFE_PP0P_",
  "u_output_arbiter.arrival_timer[9]$_DFFE_PP0P_",
  "u_output_arbiter.cand_nearest[0]$_DFF_PP0_",
  "u_output_arbiter.cand_nearest[1]$_DFF_PP0_",
  "u_output_arbiter.cand_nearest[2]$_DFF_PP0_",
  "u_output_arbiter.cand_nearest[3]$_DFF_PP0_",
  "u_output_arbiter.headroom[0]$_DFF_PP0_",
  "u_output_arbiter.headroom[10]$_DFF_PP0_",
  "u_output_arbiter.headroom[11]$_DFF_PP0_",
  "u_output_arbiter.headroom[12]$_DFF_PP0_",
  "u_output_arbiter.headroom[13]$_DFF_PP0_",
  "u_output_arbiter.headroom[14]$_DFF_PP0_",
  "u_output_arbiter.headroom[15]$_DFF_PP0_",
  "u_output_arbiter.headroom[16]$_DFF_PP0_",
  "u_output_arbiter.headroom[17]$_DFF_PP0_",
  "u_output_arbiter.headroom[18]$_DFF_PP0_",
  "u_output_arbiter.headroom[19]$_DFF_PP0_",
  "u_output_arbiter.headroom[1]$_DFF_PP0_",
  "u_output_arbiter.headroom[20]$_DFF_PP0_",
  "u_output_arbiter.headroom[21]$_DFF_PP0_",
  "u_output_arbiter.headroom[22]$_DFF_PP0_",
  "u_output_arbiter.headroom[23]$_DFF_PP0_",
  "u_output_arbiter.headroom[24]$_DFF_PP0_",
  "u_output_arbiter.headroom[25]$_DFF_PP0_",
  "u_output_arbiter.headroom[26]$_DFF_PP0_",
  "u_output_arbiter.headroom[27]$_DFF_PP0_",
  "u_output_arbiter.headroom[2]$_DFF_PP0_",
  "u_output_arbiter.headroom[3]$_DFF_PP0_",
  "u_output_arbiter.headroom[4]$_DFF_PP0_",
  "u_output_arbiter.headroom[5]$_DFF_PP0_",
  "u_output_arbiter.headroom[6]$_DFF_PP0_",
  "u_output_arbiter.headroom[7]$_DFF_PP0_",
  "u_output_arbiter.headroom[8]$_DFF_PP0_",
  "u_output_arbiter.headroom[9]$_DFF_PP0_",
]
