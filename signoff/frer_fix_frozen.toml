# ==============================================================================
# frer_fix_frozen.toml - Cells the FIFO and recovery ECO takes out or adds
# ==============================================================================

# Written by flow/scripts/eco_frozen.py --fix from the release 1.3 DEF and the
# ECO DEF (make fix-frozen); sign-off's rebuilt check holds it equal to a
# fresh copy.

[frozen]
start  = "build/power_eco/layout/frer.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The ECO takes out the gates of the changed cones that no longer drive anything, with their hold cells and antenna diodes, and hangs each new register on a leaf of its receive tree. Every other cell keeps its place, and the trees their cells."
except = [
  # 1874 cells taken out
  "_042656_",
  "_042657_",
  "_042658_",
  "_042659_",
  "_042660_",
  "_042661_",
  "_042662_",
  "_042665_",
  "_042667_",
  "_042670_",
  "_042671_",
  "_042672_",
  "_042673_",
  "_042674_",
  "_042675_",
  "_042676_",
  "_042677_",
  "_042678_",
  "_042679_",
  "_042680_",
  "_042681_",
  "_042682_",
  "_042683_",
  "_042684_",
  "_042685_",
  "_042686_",
  "_042687_",
  "_042688_",
  "_042689_",
  "_042690_",
  "_042691_",
  "_042692_",
  "_042693_",
  "_042694_",
  "_042695_",
  "_042696_",
  "_042697_",
  "_042698_",
  "_042699_",
  "_042700_",
  "_042701_",
  "_042702_",
  "_042703_",
  "_042704_",
  "_042705_",
  "_042706_",
  "_042707_",
  "_042708_",
  "_042709_",
  "_042710_",
  "_042711_",
  "_042712_",
  "_042713_",
  "_042714_",
  "_042715_",
  "_042716_",
  "_042717_",
  "_042718_",
  "_042719_",
  "_042720_",
  "_042721_",
  "_042722_",
  "_042723_",
  "_042724_",
  "_042725_",
  "_042726_",
  "_042727_",
  "_042728_",
  "_042729_",
  "_042730_",
  "_042731_",
  "_042732_",
  "_042733_",
  "_042734_",
  "_042735_",
  "_042736_",
  "_042737_",
  "_042738_",
  "_042739_",
  "_042740_",
  "_042741_",
  "_042743_",
  "_042744_",
  "_042745_",
  "_042746_",
  "_042748_",
  "_042751_",
  "_042754_",
  "_042755_",
  "_042756_",
  "_042757_",
  "_042759_",
  "_042760_",
  "_042761_",
  "_042762_",
  "_042763_",
  "_042764_",
  "_042765_",
  "_042766_",
  "_042767_",
  "_042768_",
  "_042769_",
  "_042770_",
  "_042771_",
  "_042772_",
  "_042773_",
  "_042774_",
  "_042775_",
  "_042776_",
  "_042777_",
  "_042778_",
  "_042779_",
  "_042780_",
  "_042781_",
  "_042782_",
  "_042783_",
  "_042784_",
  "_042785_",
  "_042786_",
  "_042787_",
  "_042788_",
  "_042789_",
  "_042790_",
  "_042791_",
  "_042792_",
  "_042793_",
  "_042794_",
  "_042795_",
  "_042796_",
  "_042797_",
  "_042798_",
  "_042799_",
  "_042800_",
  "_042801_",
  "_042802_",
  "_042803_",
  "_042804_",
  "_042805_",
  "_042806_",
  "_042807_",
  "_042808_",
  "_042809_",
  "_042810_",
  "_042811_",
  "_042812_",
  "_042813_",
  "_042814_",
  "_042815_",
  "_042816_",
  "_042817_",
  "_042818_",
  "_042819_",
  "_042820_",
  "_042822_",
  "_042823_",
  "_042828_",
  "_042829_",
  "_042830_",
  "_042832_",
  "_042833_",
  "_042834_",
  "_042835_",
  "_042836_",
  "_042837_",
  "_042838_",
  "_042839_",
  "_042840_",
  "_042841_",
  "_042842_",
  "_042843_",
  "_042844_",
  "_042845_",
  "_042846_",
  "_042847_",
  "_042848_",
  "_042849_",
  "_042850_",
  "_042851_",
  "_042852_",
  "_042853_",
  "_042854_",
  "_042855_",
  "_042856_",
  "_042857_",
  "_042858_",
  "_042859_",
  "_042860_",
  "_042861_",
  "_042862_",
  "_042863_",
  "_042864_",
  "_042865_",
  "_042866_",
  "_042867_",
  "_042868_",
  "_042869_",
  "_042870_",
  "_042871_",
  "_042872_",
  "_042873_",
  "_042874_",
  "_042875_",
  "_042876_",
  "_042877_",
  "_042878_",
  "_042879_",
  "_042880_",
  "_042881_",
  "_042882_",
  "_042883_",
  "_042884_",
  "_042885_",
  "_042886_",
  "_042887_",
  "_042888_",
  "_042889_",
  "_042890_",
  "_042891_",
  "_042892_",
  "_042893_",
  "_042894_",
  "_042895_",
  "_042898_",
  "_042899_",
  "_042902_",
  "_042903_",
  "_042905_",
  "_042906_",
  "_042907_",
  "_042908_",
  "_042909_",
  "_042910_",
  "_042911_",
  "_042912_",
  "_042913_",
  "_042914_",
  "_042915_",
  "_042916_",
  "_042917_",
  "_042918_",
  "_042919_",
  "_042920_",
  "_042921_",
  "_042922_",
  "_042923_",
  "_042924_",
  "_042925_",
  "_042926_",
  "_042927_",
  "_042928_",
  "_042929_",
  "_042930_",
  "_042931_",
  "_042932_",
  "_042933_",
  "_042934_",
  "_042935_",
  "_042936_",
  "_042937_",
  "_042938_",
  "_042939_",
  "_042940_",
  "_042941_",
  "_042942_",
  "_042943_",
  "_042944_",
  "_042945_",
  "_042946_",
  "_042947_",
  "_042948_",
  "_042949_",
  "_042950_",
  "_042951_",
  "_042952_",
  "_042953_",
  "_042954_",
  "_042955_",
  "_042956_",
  "_042957_",
  "_042958_",
  "_042959_",
  "_042960_",
  "_042961_",
  "_042962_",
  "_042963_",
  "_042964_",
  "_042965_",
  "_042966_",
  "_042967_",
  "_042968_",
  "_042969_",
  "_043744_",
  "_043745_",
  "_043748_",
  "_043749_",
  "_043750_",
  "_043751_",
  "_043752_",
  "_043753_",
  "_043754_",
  "_043755_",
  "_044792_",
  "_044793_",
  "_044794_",
  "_044835_",
  "_044836_",
  "_046949_",
  "_046950_",
  "_046951_",
  "_046952_",
  "_046953_",
  "_046954_",
  "_046955_",
  "_046956_",
  "_046958_",
  "_046961_",
  "_046962_",
  "_046963_",
  "_046964_",
  "_046965_",
  "_046966_",
  "_046967_",
  "_046968_",
  "_046969_",
  "_046970_",
  "_046971_",
  "_046972_",
  "_046973_",
  "_046974_",
  "_046975_",
  "_046976_",
  "_046977_",
  "_046978_",
  "_046979_",
  "_046980_",
  "_046981_",
  "_046982_",
  "_046983_",
  "_046984_",
  "_046985_",
  "_046986_",
  "_046987_",
  "_046988_",
  "_046989_",
  "_046990_",
  "_046991_",
  "_046992_",
  "_046993_",
  "_046994_",
  "_046995_",
  "_046996_",
  "_046997_",
  "_046998_",
  "_046999_",
  "_047000_",
  "_047001_",
  "_047002_",
  "_047003_",
  "_047004_",
  "_047005_",
  "_047006_",
  "_047007_",
  "_047008_",
  "_047009_",
  "_047010_",
  "_047011_",
  "_047012_",
  "_047013_",
  "_047014_",
  "_047015_",
  "_047016_",
  "_047017_",
  "_047018_",
  "_047019_",
  "_047020_",
  "_047021_",
  "_047022_",
  "_047023_",
  "_047024_",
  "_047025_",
  "_047026_",
  "_047027_",
  "_047028_",
  "_047029_",
  "_047030_",
  "_047031_",
  "_047032_",
  "_047033_",
  "_047034_",
  "_047035_",
  "_047039_",
  "_047040_",
  "_047041_",
  "_047042_",
  "_047043_",
  "_047044_",
  "_047045_",
  "_047046_",
  "_047047_",
  "_047048_",
  "_047049_",
  "_047050_",
  "_047051_",
  "_047052_",
  "_047053_",
  "_047054_",
  "_047055_",
  "_047056_",
  "_047057_",
  "_047058_",
  "_047059_",
  "_047060_",
  "_047061_",
  "_047062_",
  "_047063_",
  "_047064_",
  "_047065_",
  "_047066_",
  "_047067_",
  "_047068_",
  "_047069_",
  "_047070_",
  "_047071_",
  "_047072_",
  "_047073_",
  "_047074_",
  "_047075_",
  "_047076_",
  "_047077_",
  "_047078_",
  "_047079_",
  "_047080_",
  "_047081_",
  "_047082_",
  "_047083_",
  "_047084_",
  "_047085_",
  "_047086_",
  "_047087_",
  "_047088_",
  "_047089_",
  "_047090_",
  "_047091_",
  "_047092_",
  "_047093_",
  "_047094_",
  "_047095_",
  "_047096_",
  "_047097_",
  "_047098_",
  "_047099_",
  "_047100_",
  "_047101_",
  "_047102_",
  "_047103_",
  "_047104_",
  "_047105_",
  "_047106_",
  "_047107_",
  "_047108_",
  "_047109_",
  "_047110_",
  "_047111_",
  "_047112_",
  "_047113_",
  "_047117_",
  "_047118_",
  "_047119_",
  "_047120_",
  "_047121_",
  "_047122_",
  "_047123_",
  "_047124_",
  "_047125_",
  "_047126_",
  "_047127_",
  "_047128_",
  "_047129_",
  "_047130_",
  "_047131_",
  "_047132_",
  "_047133_",
  "_047134_",
  "_047135_",
  "_047136_",
  "_047137_",
  "_047138_",
  "_047139_",
  "_047140_",
  "_047141_",
  "_047142_",
  "_047143_",
  "_047144_",
  "_047145_",
  "_047146_",
  "_047147_",
  "_047148_",
  "_047149_",
  "_047150_",
  "_047151_",
  "_047152_",
  "_047153_",
  "_047154_",
  "_047155_",
  "_047156_",
  "_047157_",
  "_047158_",
  "_047159_",
  "_047160_",
  "_047161_",
  "_047162_",
  "_047163_",
  "_047164_",
  "_047165_",
  "_047166_",
  "_047167_",
  "_047168_",
  "_047169_",
  "_047170_",
  "_047171_",
  "_047172_",
  "_047173_",
  "_047174_",
  "_047175_",
  "_047176_",
  "_047177_",
  "_047178_",
  "_047179_",
  "_047180_",
  "_047181_",
  "_047182_",
  "_047183_",
  "_047184_",
  "_047185_",
  "_047186_",
  "_047187_",
  "_047188_",
  "_047189_",
  "_047190_",
  "_047192_",
  "_047195_",
  "_047196_",
  "_047197_",
  "_047198_",
  "_047199_",
  "_047200_",
  "_047201_",
  "_047202_",
  "_047203_",
  "_047204_",
  "_047205_",
  "_047206_",
  "_047207_",
  "_047208_",
  "_047209_",
  "_047210_",
  "_047211_",
  "_047212_",
  "_047213_",
  "_047214_",
  "_047215_",
  "_047216_",
  "_047217_",
  "_047218_",
  "_047219_",
  "_047220_",
  "_047221_",
  "_047222_",
  "_047223_",
  "_047224_",
  "_047225_",
  "_047226_",
  "_047227_",
  "_047228_",
  "_047229_",
  "_047230_",
  "_047231_",
  "_047232_",
  "_047233_",
  "_047234_",
  "_047235_",
  "_047236_",
  "_047237_",
  "_047238_",
  "_047239_",
  "_047240_",
  "_047241_",
  "_047242_",
  "_047243_",
  "_047244_",
  "_047245_",
  "_047246_",
  "_047247_",
  "_047248_",
  "_047249_",
  "_047250_",
  "_047251_",
  "_047252_",
  "_047253_",
  "_047254_",
  "_047255_",
  "_047256_",
  "_047257_",
  "_047258_",
  "_047259_",
  "_047260_",
  "_047261_",
  "_047262_",
  "_047263_",
  "_047264_",
  "_047265_",
  "_047266_",
  "_047267_",
  "_047268_",
  "_047269_",
  "_047270_",
  "_047271_",
  "_047272_",
  "_047273_",
  "_047274_",
  "_047276_",
  "_047281_",
  "_047282_",
  "_047283_",
  "_047284_",
  "_047285_",
  "_047287_",
  "_047289_",
  "_047290_",
  "_047291_",
  "_047292_",
  "_047293_",
  "_047294_",
  "_047295_",
  "_047296_",
  "_047297_",
  "_047298_",
  "_047299_",
  "_047300_",
  "_047301_",
  "_047302_",
  "_047303_",
  "_047304_",
  "_047305_",
  "_047306_",
  "_047307_",
  "_047308_",
  "_047309_",
  "_047310_",
  "_047311_",
  "_047312_",
  "_047313_",
  "_047314_",
  "_047315_",
  "_047316_",
  "_047317_",
  "_047318_",
  "_047319_",
  "_047320_",
  "_047321_",
  "_047323_",
  "_047325_",
  "_047326_",
  "_047327_",
  "_047330_",
  "_047331_",
  "_047332_",
  "_047333_",
  "_047335_",
  "_047336_",
  "_047337_",
  "_047338_",
  "_047339_",
  "_047340_",
  "_047341_",
  "_047342_",
  "_047344_",
  "_047345_",
  "_047346_",
  "_047347_",
  "_047348_",
  "_047349_",
  "_047350_",
  "_047351_",
  "_047352_",
  "_047353_",
  "_047354_",
  "_047355_",
  "_047356_",
  "_047357_",
  "_047358_",
  "_047359_",
  "_047360_",
  "_047361_",
  "_047362_",
  "_047363_",
  "_047364_",
  "_047365_",
  "_047366_",
  "_047367_",
  "_047368_",
  "_047369_",
  "_047372_",
  "_047373_",
  "_047374_",
  "_047375_",
  "_047377_",
  "_047378_",
  "_047379_",
  "_047380_",
  "_047381_",
  "_047382_",
  "_047383_",
  "_047384_",
  "_047385_",
  "_047386_",
  "_047387_",
  "_047388_",
  "_047389_",
  "_047390_",
  "_047391_",
  "_047392_",
  "_047393_",
  "_047394_",
  "_047395_",
  "_047396_",
  "_047397_",
  "_047398_",
  "_047399_",
  "_047400_",
  "_047401_",
  "_047402_",
  "_047403_",
  "_047404_",
  "_047405_",
  "_047406_",
  "_047407_",
  "_047408_",
  "_047409_",
  "_047410_",
  "_047411_",
  "_047413_",
  "_047417_",
  "_047418_",
  "_047419_",
  "_047421_",
  "_047422_",
  "_047423_",
  "_047424_",
  "_047425_",
  "_047426_",
  "_047427_",
  "_047428_",
  "_047429_",
  "_047430_",
  "_047431_",
  "_047432_",
  "_047433_",
  "_047434_",
  "_047435_",
  "_047436_",
  "_047437_",
  "_047438_",
  "_047439_",
  "_047441_",
  "_047442_",
  "_047443_",
  "_047444_",
  "_047445_",
  "_047446_",
  "_047447_",
  "_047448_",
  "_047449_",
  "_047450_",
  "_047451_",
  "_047452_",
  "_047453_",
  "_047454_",
  "_047455_",
  "_047456_",
  "_047457_",
  "_047459_",
  "_047460_",
  "_047461_",
  "_047462_",
  "_047463_",
  "_047465_",
  "_047466_",
  "_047468_",
  "_047469_",
  "_047470_",
  "_047471_",
  "_047474_",
  "_047475_",
  "_047476_",
  "_047477_",
  "_047478_",
  "_047479_",
  "_047480_",
  "_047481_",
  "_047482_",
  "_047483_",
  "_047484_",
  "_047485_",
  "_047486_",
  "_047487_",
  "_047488_",
  "_047489_",
  "_047490_",
  "_047491_",
  "_047492_",
  "_047493_",
  "_047494_",
  "_047495_",
  "_047496_",
  "_047497_",
  "_047498_",
  "_047499_",
  "_047500_",
  "_047501_",
  "_047502_",
  "_047503_",
  "_047504_",
  "_047505_",
  "_047506_",
  "_047507_",
  "_047508_",
  "_047509_",
  "_047510_",
  "_047511_",
  "_047512_",
  "_047513_",
  "_047514_",
  "_047515_",
  "_047516_",
  "_047517_",
  "_047518_",
  "_047519_",
  "_047520_",
  "_047521_",
  "_047523_",
  "_047524_",
  "_047525_",
  "_047526_",
  "_047529_",
  "_047530_",
  "_047531_",
  "_047532_",
  "_047533_",
  "_047534_",
  "_047535_",
  "_047536_",
  "_047537_",
  "_047538_",
  "_047539_",
  "_047540_",
  "_047541_",
  "_047542_",
  "_047543_",
  "_047544_",
  "_047545_",
  "_047546_",
  "_047547_",
  "_047548_",
  "_047549_",
  "_047550_",
  "_047551_",
  "_047552_",
  "_047553_",
  "_047554_",
  "_047555_",
  "_047556_",
  "_047557_",
  "_047558_",
  "_047559_",
  "_047560_",
  "_047561_",
  "_047562_",
  "_047563_",
  "_047564_",
  "_047565_",
  "_047566_",
  "_047567_",
  "_047568_",
  "_047569_",
  "_047570_",
  "_047571_",
  "_047572_",
  "_047573_",
  "_047574_",
  "_047575_",
  "_047576_",
  "_047579_",
  "_047580_",
  "_047581_",
  "_047582_",
  "_047585_",
  "_047586_",
  "_047587_",
  "_047588_",
  "_047589_",
  "_047590_",
  "_047591_",
  "_047592_",
  "_047593_",
  "_047594_",
  "_047595_",
  "_047596_",
  "_047597_",
  "_047598_",
  "_047599_",
  "_047600_",
  "_047601_",
  "_047602_",
  "_047603_",
  "_047604_",
  "_047605_",
  "_047606_",
  "_047607_",
  "_047608_",
  "_047609_",
  "_047610_",
  "_047611_",
  "_047612_",
  "_047613_",
  "_047614_",
  "_047615_",
  "_047616_",
  "_047617_",
  "_047618_",
  "_047619_",
  "_047620_",
  "_047621_",
  "_047622_",
  "_047623_",
  "_047624_",
  "_047625_",
  "_047626_",
  "_047627_",
  "_047628_",
  "_047629_",
  "_047630_",
  "_047632_",
  "_047633_",
  "_047635_",
  "_047636_",
  "_047637_",
  "_047638_",
  "_047641_",
  "_047642_",
  "_047643_",
  "_047644_",
  "_047645_",
  "_047646_",
  "_047647_",
  "_047648_",
  "_047649_",
  "_047650_",
  "_047651_",
  "_047652_",
  "_047653_",
  "_047654_",
  "_047655_",
  "_047656_",
  "_047657_",
  "_047658_",
  "_047659_",
  "_047660_",
  "_047661_",
  "_047662_",
  "_047663_",
  "_047664_",
  "_047665_",
  "_047666_",
  "_047667_",
  "_047668_",
  "_047669_",
  "_047670_",
  "_047671_",
  "_047672_",
  "_047673_",
  "_047674_",
  "_047675_",
  "_047676_",
  "_047677_",
  "_047678_",
  "_047679_",
  "_047680_",
  "_047681_",
  "_047682_",
  "_047683_",
  "_047684_",
  "_047685_",
  "_047686_",
  "_047687_",
  "_047688_",
  "_047689_",
  "_047690_",
  "_047691_",
  "_047692_",
  "_047693_",
  "_050125_",
  "_050126_",
  "_050127_",
  "_050128_",
  "_050129_",
  "_050130_",
  "_050131_",
  "_051087_",
  "_051089_",
  "_051090_",
  "_051121_",
  "_051122_",
  "_051132_",
  "_051133_",
  "_051134_",
  "_051135_",
  "_051144_",
  "_051145_",
  "_051146_",
  "_051160_",
  "_051161_",
  "_051162_",
  "_051163_",
  "_051180_",
  "_051181_",
  "_051182_",
  "_052780_",
  "_052781_",
  "_052782_",
  "_052783_",
  "_052784_",
  "_052785_",
  "_052786_",
  "_052787_",
  "_052788_",
  "_052789_",
  "_052790_",
  "_052791_",
  "_052792_",
  "_052793_",
  "_052794_",
  "_052795_",
  "_052796_",
  "_052797_",
  "_052798_",
  "_052799_",
  "_052800_",
  "_052801_",
  "_052802_",
  "_052803_",
  "_052804_",
  "_052805_",
  "_052806_",
  "_052807_",
  "_052808_",
  "_052809_",
  "_052810_",
  "_052811_",
  "_052812_",
  "_052813_",
  "_052814_",
  "_052815_",
  "_052816_",
  "_052817_",
  "_052818_",
  "_052819_",
  "_052820_",
  "_052821_",
  "_052822_",
  "_052823_",
  "_052824_",
  "_052825_",
  "_052826_",
  "_052827_",
  "_052828_",
  "_052829_",
  "_052830_",
  "_052831_",
  "_052832_",
  "_052833_",
  "_052834_",
  "_052835_",
  "_052836_",
  "_052837_",
  "_052838_",
  "_052839_",
  "_052841_",
  "_052842_",
  "_052843_",
  "_052844_",
  "_052845_",
  "_052846_",
  "_052847_",
  "_052848_",
  "_052849_",
  "_052850_",
  "_052851_",
  "_052852_",
  "_052853_",
  "_052854_",
  "_052855_",
  "_052856_",
  "_052857_",
  "_052858_",
  "_052859_",
  "_052860_",
  "_052861_",
  "_052862_",
  "_052863_",
  "_052864_",
  "_052865_",
  "_052866_",
  "_052867_",
  "_052868_",
  "_052869_",
  "_052870_",
  "_052871_",
  "_052872_",
  "_052873_",
  "_052874_",
  "_052875_",
  "_052876_",
  "_052877_",
  "_052878_",
  "_052879_",
  "_052880_",
  "_052881_",
  "_052882_",
  "_052883_",
  "_052884_",
  "_052885_",
  "_052886_",
  "_052887_",
  "_052888_",
  "_052889_",
  "_052890_",
  "_052891_",
  "_052892_",
  "_052893_",
  "_052894_",
  "_052895_",
  "_052896_",
  "_052897_",
  "_052898_",
  "_052899_",
  "_052900_",
  "_052901_",
  "_052902_",
  "_052903_",
  "_052904_",
  "_052905_",
  "_052906_",
  "_052907_",
  "_052908_",
  "_052909_",
  "_052910_",
  "_052911_",
  "_052912_",
  "_052913_",
  "_052914_",
  "_052915_",
  "_052916_",
  "_052917_",
  "_052918_",
  "_052919_",
  "_052920_",
  "_052921_",
  "_052922_",
  "_052923_",
  "_052924_",
  "_052925_",
  "_052926_",
  "_052927_",
  "_052928_",
  "_052929_",
  "_052930_",
  "_052931_",
  "_052932_",
  "_052933_",
  "_052934_",
  "_052935_",
  "_052936_",
  "_052937_",
  "_052938_",
  "_052939_",
  "_052940_",
  "_052941_",
  "_052942_",
  "_052943_",
  "_052944_",
  "_052945_",
  "_052946_",
  "_052947_",
  "_052948_",
  "_052949_",
  "_052950_",
  "_052951_",
  "_052952_",
  "_052953_",
  "_052954_",
  "_052955_",
  "_052956_",
  "_052957_",
  "_052958_",
  "_052959_",
  "_052960_",
  "_052961_",
  "_052962_",
  "_052963_",
  "_052964_",
  "_052965_",
  "_052966_",
  "_052967_",
  "_052968_",
  "_052969_",
  "_052970_",
  "_052971_",
  "_052972_",
  "_052973_",
  "_052974_",
  "_052975_",
  "_052976_",
  "_052977_",
  "_052978_",
  "_052979_",
  "_052980_",
  "_052981_",
  "_052982_",
  "_052983_",
  "_052984_",
  "_052985_",
  "_054025_",
  "_054026_",
  "_054027_",
  "_054038_",
  "_054041_",
  "_054042_",
  "_054044_",
  "_054045_",
  "_054046_",
  "_058748_",
  "_058749_",
  "_058750_",
  "_058751_",
  "_058752_",
  "_058753_",
  "_058754_",
  "_058755_",
  "_058756_",
  "_058757_",
  "_058758_",
  "_058759_",
  "_058760_",
  "_058761_",
  "_058762_",
  "_058763_",
  "_058764_",
  "_058765_",
  "_058766_",
  "_058767_",
  "_058768_",
  "_058775_",
  "_058776_",
  "_058777_",
  "_058778_",
  "_058779_",
  "_058780_",
  "_058781_",
  "_058782_",
  "_058783_",
  "_058784_",
  "_058785_",
  "_058786_",
  "_059066_",
  "_059067_",
  "_059070_",
  "_059071_",
  "_059072_",
  "_059073_",
  "_059074_",
  "_059083_",
  "_059084_",
  "_059085_",
  "_059086_",
  "_059087_",
  "_060376_",
  "_060377_",
  "_060378_",
  "_060380_",
  "_060381_",
  "_060389_",
  "_060390_",
  "_060394_",
  "_068343_",
  "_070415_",
  "_070418_",
  "_070420_",
  "_070422_",
  "_077580_",
  "_077581_",
  "_077582_",
  "_077583_",
  "_077584_",
  "_077585_",
  "_077586_",
  "_077587_",
  "_077588_",
  "_077589_",
  "_077628_",
  "_077629_",
  "antbuf46189",
  "antbuf46241",
  "antbuf46243",
  "antbuf46315",
  "antbuf46409",
  "antbuf46411",
  "antbuf46463",
  "antbuf46591",
  "antbuf46649",
  "antbuf46812",
  "g_port[0].u_rx_fifo.g_rd_sync[0].u_sync.stage[0]$_DFF_PP0_",
  "g_port[0].u_rx_fifo.g_rd_sync[0].u_sync.stage[1]$_DFF_PP0_",
  "g_port[0].u_rx_fifo.g_rd_sync[1].u_sync.stage[0]$_DFF_PP0_",
  "g_port[0].u_rx_fifo.g_rd_sync[1].u_sync.stage[1]$_DFF_PP0_",
  "g_port[0].u_rx_fifo.g_rd_sync[2].u_sync.stage[0]$_DFF_PP0_",
  "g_port[0].u_rx_fifo.g_rd_sync[2].u_sync.stage[1]$_DFF_PP0_",
  "g_port[1].u_rx_fifo.g_rd_sync[0].u_sync.stage[0]$_DFF_PP0_",
  "g_port[1].u_rx_fifo.g_rd_sync[0].u_sync.stage[1]$_DFF_PP0_",
  "g_port[1].u_rx_fifo.g_rd_sync[1].u_sync.stage[0]$_DFF_PP0_",
  "g_port[1].u_rx_fifo.g_rd_sync[1].u_sync.stage[1]$_DFF_PP0_",
  "g_port[1].u_rx_fifo.g_rd_sync[2].u_sync.stage[0]$_DFF_PP0_",
  "g_port[1].u_rx_fifo.g_rd_sync[2].u_sync.stage[1]$_DFF_PP0_",
  "g_port[2].u_rx_fifo.g_rd_sync[0].u_sync.stage[0]$_DFF_PP0_",
  "g_port[2].u_rx_fifo.g_rd_sync[0].u_sync.stage[1]$_DFF_PP0_",
  "g_port[2].u_rx_fifo.g_rd_sync[1].u_sync.stage[0]$_DFF_PP0_",
  "g_port[2].u_rx_fifo.g_rd_sync[1].u_sync.stage[1]$_DFF_PP0_",
  "g_port[2].u_rx_fifo.g_rd_sync[2].u_sync.stage[0]$_DFF_PP0_",
  "g_port[2].u_rx_fifo.g_rd_sync[2].u_sync.stage[1]$_DFF_PP0_",
  "g_port[3].u_rx_fifo.g_rd_sync[0].u_sync.stage[0]$_DFF_PP0_",
  "g_port[3].u_rx_fifo.g_rd_sync[0].u_sync.stage[1]$_DFF_PP0_",
  "g_port[3].u_rx_fifo.g_rd_sync[1].u_sync.stage[0]$_DFF_PP0_",
  "g_port[3].u_rx_fifo.g_rd_sync[1].u_sync.stage[1]$_DFF_PP0_",
  "g_port[3].u_rx_fifo.g_rd_sync[2].u_sync.stage[0]$_DFF_PP0_",
  "g_port[3].u_rx_fifo.g_rd_sync[2].u_sync.stage[1]$_DFF_PP0_",
  "hold45275",
  "load_slew31398",
  "load_slew32379",
  "load_slew45630",
  "load_slew45669",
  "load_slew45670",
  "load_slew45729",
  "rebuffer10856",
  "rebuffer11274",
  "rebuffer11659",
  "rebuffer11660",
  "rebuffer11661",
  "rebuffer11663",
  "rebuffer11664",
  "rebuffer11665",
  "rebuffer11666",
  "rebuffer11667",
  "rebuffer11668",
  "rebuffer11670",
  "rebuffer11671",
  "rebuffer11673",
  "rebuffer11674",
  "rebuffer11675",
  "rebuffer11676",
  "rebuffer11679",
  "rebuffer11680",
  "rebuffer11683",
  "rebuffer11689",
  "rebuffer11695",
  "rebuffer11697",
  "rebuffer11698",
  "rebuffer11702",
  "rebuffer11703",
  "rebuffer11704",
  "rebuffer11706",
  "rebuffer11708",
  "rebuffer11709",
  "rebuffer11712",
  "rebuffer11713",
  "rebuffer11714",
  "rebuffer11717",
  "rebuffer11718",
  "rebuffer11719",
  "rebuffer11720",
  "rebuffer11721",
  "rebuffer11722",
  "rebuffer11724",
  "rebuffer11725",
  "rebuffer11726",
  "rebuffer11727",
  "rebuffer11728",
  "rebuffer11729",
  "rebuffer11730",
  "rebuffer11731",
  "rebuffer11732",
  "rebuffer11733",
  "rebuffer11734",
  "rebuffer11735",
  "rebuffer11737",
  "rebuffer11738",
  "rebuffer11739",
  "rebuffer11740",
  "rebuffer11742",
  "rebuffer11743",
  "rebuffer11744",
  "rebuffer11745",
  "rebuffer11746",
  "rebuffer11747",
  "rebuffer11748",
  "rebuffer11750",
  "rebuffer11751",
  "rebuffer12978",
  "rebuffer12979",
  "rebuffer12980",
  "rebuffer12982",
  "rebuffer12983",
  "rebuffer12984",
  "rebuffer12985",
  "rebuffer12986",
  "rebuffer12987",
  "rebuffer12988",
  "rebuffer12989",
  "rebuffer12990",
  "rebuffer12991",
  "rebuffer12992",
  "rebuffer12993",
  "rebuffer12994",
  "rebuffer12995",
  "rebuffer12996",
  "rebuffer12997",
  "rebuffer12998",
  "rebuffer13000",
  "rebuffer13001",
  "rebuffer13002",
  "rebuffer13003",
  "rebuffer13004",
  "rebuffer13005",
  "rebuffer13006",
  "rebuffer13007",
  "rebuffer13009",
  "rebuffer13010",
  "rebuffer13011",
  "rebuffer13012",
  "rebuffer13013",
  "rebuffer13014",
  "rebuffer13015",
  "rebuffer13016",
  "rebuffer13017",
  "rebuffer13023",
  "rebuffer13024",
  "rebuffer13027",
  "rebuffer13028",
  "rebuffer13029",
  "rebuffer13030",
  "rebuffer13031",
  "rebuffer13033",
  "rebuffer13198",
  "rebuffer13199",
  "rebuffer13200",
  "rebuffer13201",
  "rebuffer13202",
  "rebuffer13203",
  "rebuffer13204",
  "rebuffer13205",
  "rebuffer13207",
  "rebuffer13209",
  "rebuffer13210",
  "rebuffer13211",
  "rebuffer13215",
  "rebuffer13219",
  "rebuffer13220",
  "rebuffer13221",
  "rebuffer13226",
  "rebuffer13227",
  "rebuffer13228",
  "rebuffer13229",
  "rebuffer13232",
  "rebuffer13233",
  "rebuffer13234",
  "rebuffer13235",
  "rebuffer13237",
  "rebuffer13241",
  "rebuffer13243",
  "rebuffer13244",
  "rebuffer13245",
  "rebuffer13247",
  "rebuffer13248",
  "rebuffer13249",
  "rebuffer13250",
  "rebuffer13251",
  "rebuffer13256",
  "rebuffer13257",
  "rebuffer13258",
  "rebuffer13260",
  "rebuffer13262",
  "rebuffer13264",
  "rebuffer13266",
  "rebuffer13269",
  "rebuffer13270",
  "rebuffer13271",
  "rebuffer13272",
  "rebuffer13273",
  "rebuffer13274",
  "rebuffer13275",
  "rebuffer13276",
  "rebuffer13277",
  "rebuffer13278",
  "rebuffer13279",
  "rebuffer13280",
  "rebuffer13281",
  "rebuffer13282",
  "rebuffer13283",
  "rebuffer13284",
  "rebuffer13285",
  "rebuffer13286",
  "rebuffer13287",
  "rebuffer13288",
  "rebuffer13289",
  "rebuffer13290",
  "rebuffer13291",
  "rebuffer14352",
  "rebuffer14354",
  "rebuffer14355",
  "rebuffer14359",
  "rebuffer14360",
  "rebuffer14361",
  "rebuffer14362",
  "rebuffer14363",
  "rebuffer14364",
  "rebuffer14365",
  "rebuffer14366",
  "rebuffer14367",
  "rebuffer14368",
  "rebuffer14370",
  "rebuffer14422",
  "rebuffer14423",
  "rebuffer14425",
  "rebuffer14426",
  "rebuffer14428",
  "rebuffer14429",
  "rebuffer14430",
  "rebuffer14433",
  "rebuffer14434",
  "rebuffer14436",
  "rebuffer14439",
  "rebuffer14440",
  "rebuffer14441",
  "rebuffer14443",
  "rebuffer14445",
  "rebuffer14448",
  "rebuffer14449",
  "rebuffer14451",
  "rebuffer14452",
  "rebuffer14453",
  "rebuffer1449",
  "rebuffer21635",
  "rebuffer21636",
  "rebuffer24906",
  "rebuffer25189",
  "rebuffer25190",
  "rebuffer25191",
  "rebuffer25192",
  "rebuffer25193",
  "rebuffer25194",
  "rebuffer25252",
  "rebuffer25295",
  "rebuffer25296",
  "rebuffer25313",
  "rebuffer25375",
  "rebuffer2620",
  "rebuffer2621",
  "rebuffer2622",
  "rebuffer2623",
  "rebuffer2624",
  "rebuffer2625",
  "rebuffer2626",
  "rebuffer2628",
  "rebuffer2629",
  "rebuffer2630",
  "rebuffer2631",
  "rebuffer2635",
  "rebuffer2637",
  "rebuffer2638",
  "rebuffer2639",
  "rebuffer2640",
  "rebuffer2641",
  "rebuffer2642",
  "rebuffer2643",
  "rebuffer2644",
  "rebuffer2645",
  "rebuffer2647",
  "rebuffer2649",
  "rebuffer2650",
  "rebuffer2651",
  "rebuffer2652",
  "rebuffer2653",
  "rebuffer2654",
  "rebuffer2656",
  "rebuffer2662",
  "rebuffer2663",
  "rebuffer2664",
  "rebuffer2665",
  "rebuffer2667",
  "rebuffer26937",
  "rebuffer26967",
  "rebuffer27017",
  "rebuffer27020",
  "rebuffer27027",
  "rebuffer27029",
  "rebuffer28642",
  "rebuffer28643",
  "rebuffer28644",
  "rebuffer28645",
  "rebuffer28646",
  "rebuffer28647",
  "rebuffer28648",
  "rebuffer28649",
  "rebuffer28787",
  "rebuffer28788",
  "rebuffer28790",
  "rebuffer28791",
  "rebuffer28793",
  "rebuffer28794",
  "rebuffer28796",
  "rebuffer28797",
  "rebuffer28798",
  "rebuffer28799",
  "rebuffer28801",
  "rebuffer28832",
  "rebuffer28833",
  "rebuffer28834",
  "rebuffer28835",
  "rebuffer28836",
  "rebuffer28837",
  "rebuffer28838",
  "rebuffer28840",
  "rebuffer28841",
  "rebuffer28842",
  "rebuffer28843",
  "rebuffer28844",
  "rebuffer28847",
  "rebuffer28848",
  "rebuffer28850",
  "rebuffer29125",
  "rebuffer29126",
  "rebuffer29127",
  "rebuffer29128",
  "rebuffer29129",
  "rebuffer29130",
  "rebuffer29563",
  "rebuffer29564",
  "rebuffer29565",
  "rebuffer29566",
  "rebuffer29567",
  "rebuffer29568",
  "rebuffer29680",
  "rebuffer29762",
  "rebuffer29861",
  "rebuffer29876",
  "rebuffer29877",
  "rebuffer29879",
  "rebuffer29880",
  "rebuffer29881",
  "rebuffer29882",
  "rebuffer29926",
  "rebuffer30130",
  "rebuffer30964",
  "rebuffer30965",
  "rebuffer30985",
  "rebuffer30988",
  "rebuffer3261",
  "rebuffer3262",
  "rebuffer3263",
  "rebuffer3264",
  "rebuffer3265",
  "rebuffer3266",
  "rebuffer3267",
  "rebuffer3268",
  "rebuffer3269",
  "rebuffer3270",
  "rebuffer3271",
  "rebuffer3273",
  "rebuffer3274",
  "rebuffer3276",
  "rebuffer3277",
  "rebuffer3278",
  "rebuffer3279",
  "rebuffer3280",
  "rebuffer3281",
  "rebuffer3282",
  "rebuffer3283",
  "rebuffer3284",
  "rebuffer3285",
  "rebuffer3286",
  "rebuffer3287",
  "rebuffer3288",
  "rebuffer3289",
  "rebuffer3290",
  "rebuffer3291",
  "rebuffer3295",
  "rebuffer3297",
  "rebuffer3299",
  "rebuffer3300",
  "rebuffer3301",
  "rebuffer3302",
  "rebuffer3303",
  "rebuffer3304",
  "rebuffer3305",
  "rebuffer33231",
  "rebuffer34431",
  "rebuffer34432",
  "rebuffer34434",
  "rebuffer34436",
  "rebuffer34437",
  "rebuffer34677",
  "rebuffer34678",
  "rebuffer34690",
  "rebuffer34703",
  "rebuffer35005",
  "rebuffer35118",
  "rebuffer35119",
  "rebuffer35120",
  "rebuffer35121",
  "rebuffer35122",
  "rebuffer35123",
  "rebuffer35172",
  "rebuffer35173",
  "rebuffer35174",
  "rebuffer35175",
  "rebuffer35176",
  "rebuffer35177",
  "rebuffer35178",
  "rebuffer35180",
  "rebuffer35181",
  "rebuffer35182",
  "rebuffer35183",
  "rebuffer35223",
  "rebuffer370",
  "rebuffer371",
  "rebuffer372",
  "rebuffer3902",
  "rebuffer3905",
  "rebuffer3906",
  "rebuffer3907",
  "rebuffer3909",
  "rebuffer3912",
  "rebuffer3913",
  "rebuffer3914",
  "rebuffer3916",
  "rebuffer3917",
  "rebuffer3922",
  "rebuffer3923",
  "rebuffer3924",
  "rebuffer3925",
  "rebuffer3926",
  "rebuffer3927",
  "rebuffer3928",
  "rebuffer3929",
  "rebuffer3931",
  "rebuffer3932",
  "rebuffer3933",
  "rebuffer3934",
  "rebuffer3935",
  "rebuffer3936",
  "rebuffer3937",
  "rebuffer3938",
  "rebuffer3939",
  "rebuffer3942",
  "rebuffer3943",
  "rebuffer3944",
  "rebuffer3945",
  "rebuffer3947",
  "rebuffer3948",
  "rebuffer3949",
  "rebuffer3953",
  "rebuffer3954",
  "rebuffer3955",
  "rebuffer3956",
  "rebuffer3957",
  "rebuffer3958",
  "rebuffer3959",
  "rebuffer3960",
  "rebuffer3961",
  "rebuffer3964",
  "rebuffer3965",
  "rebuffer3966",
  "rebuffer3969",
  "rebuffer403",
  "rebuffer405",
  "rebuffer40623",
  "rebuffer41069",
  "rebuffer41070",
  "rebuffer41131",
  "rebuffer41232",
  "rebuffer41280",
  "rebuffer41284",
  "rebuffer41285",
  "rebuffer41305",
  "rebuffer41372",
  "rebuffer41373",
  "rebuffer42125",
  "rebuffer423",
  "rebuffer42378",
  "rebuffer42379",
  "rebuffer424",
  "rebuffer425",
  "rebuffer42506",
  "rebuffer42530",
  "rebuffer42555",
  "rebuffer42556",
  "rebuffer42557",
  "rebuffer42558",
  "rebuffer42559",
  "rebuffer42586",
  "rebuffer42587",
  "rebuffer42588",
  "rebuffer42589",
  "rebuffer42590",
  "rebuffer42731",
  "rebuffer42732",
  "rebuffer42733",
  "rebuffer42734",
  "rebuffer42889",
  "rebuffer42890",
  "rebuffer44175",
  "rebuffer44176",
  "rebuffer457",
  "rebuffer464",
  "rebuffer4881",
  "rebuffer4882",
  "rebuffer4887",
  "rebuffer4892",
  "rebuffer4893",
  "rebuffer4895",
  "rebuffer4896",
  "rebuffer4898",
  "rebuffer4899",
  "rebuffer4900",
  "rebuffer4901",
  "rebuffer4903",
  "rebuffer4904",
  "rebuffer4905",
  "rebuffer4906",
  "rebuffer4907",
  "rebuffer4908",
  "rebuffer4909",
  "rebuffer4910",
  "rebuffer4911",
  "rebuffer4912",
  "rebuffer4913",
  "rebuffer4914",
  "rebuffer4915",
  "rebuffer4916",
  "rebuffer4917",
  "rebuffer4918",
  "rebuffer4919",
  "rebuffer4920",
  "rebuffer9159",
  "rebuffer9234",
  "remap35817",
  "remap35873",
  "remap36292",
  "remap36904",
  "remap37052",
  "remap37053",
  "remap43091",
  "remap43092",
  "remap43263",
  "remap43327",
  # 2 cells moved
  "_043393_",
  "_077023_",
  # 36 cells tree sinks added or taken out
  "g_port[0].u_rx_fifo.g_rd_sync[0].u_sync.stage[0]$_DFF_P_",
  "g_port[0].u_rx_fifo.g_rd_sync[0].u_sync.stage[1]$_DFF_P_",
  "g_port[0].u_rx_fifo.g_rd_sync[1].u_sync.stage[0]$_DFF_P_",
  "g_port[0].u_rx_fifo.g_rd_sync[1].u_sync.stage[1]$_DFF_P_",
  "g_port[0].u_rx_fifo.g_rd_sync[2].u_sync.stage[0]$_DFF_P_",
  "g_port[0].u_rx_fifo.g_rd_sync[2].u_sync.stage[1]$_DFF_P_",
  "g_port[0].u_rx_fifo.wr_addr[0]$_DFF_P_",
  "g_port[0].u_rx_fifo.wr_addr[1]$_DFF_P_",
  "g_port[0].u_rx_fifo.wr_addr[2]$_DFF_P_",
  "g_port[1].u_rx_fifo.g_rd_sync[0].u_sync.stage[0]$_DFF_P_",
  "g_port[1].u_rx_fifo.g_rd_sync[0].u_sync.stage[1]$_DFF_P_",
  "g_port[1].u_rx_fifo.g_rd_sync[1].u_sync.stage[0]$_DFF_P_",
  "g_port[1].u_rx_fifo.g_rd_sync[1].u_sync.stage[1]$_DFF_P_",
  "g_port[1].u_rx_fifo.g_rd_sync[2].u_sync.stage[0]$_DFF_P_",
  "g_port[1].u_rx_fifo.g_rd_sync[2].u_sync.stage[1]$_DFF_P_",
  "g_port[1].u_rx_fifo.wr_addr[0]$_DFF_P_",
  "g_port[1].u_rx_fifo.wr_addr[1]$_DFF_P_",
  "g_port[1].u_rx_fifo.wr_addr[2]$_DFF_P_",
  "g_port[2].u_rx_fifo.g_rd_sync[0].u_sync.stage[0]$_DFF_P_",
  "g_port[2].u_rx_fifo.g_rd_sync[0].u_sync.stage[1]$_DFF_P_",
  "g_port[2].u_rx_fifo.g_rd_sync[1].u_sync.stage[0]$_DFF_P_",
  "g_port[2].u_rx_fifo.g_rd_sync[1].u_sync.stage[1]$_DFF_P_",
  "g_port[2].u_rx_fifo.g_rd_sync[2].u_sync.stage[0]$_DFF_P_",
  "g_port[2].u_rx_fifo.g_rd_sync[2].u_sync.stage[1]$_DFF_P_",
  "g_port[2].u_rx_fifo.wr_addr[0]$_DFF_P_",
  "g_port[2].u_rx_fifo.wr_addr[1]$_DFF_P_",
  "g_port[2].u_rx_fifo.wr_addr[2]$_DFF_P_",
  "g_port[3].u_rx_fifo.g_rd_sync[0].u_sync.stage[0]$_DFF_P_",
  "g_port[3].u_rx_fifo.g_rd_sync[0].u_sync.stage[1]$_DFF_P_",
  "g_port[3].u_rx_fifo.g_rd_sync[1].u_sync.stage[0]$_DFF_P_",
  "g_port[3].u_rx_fifo.g_rd_sync[1].u_sync.stage[1]$_DFF_P_",
  "g_port[3].u_rx_fifo.g_rd_sync[2].u_sync.stage[0]$_DFF_P_",
  "g_port[3].u_rx_fifo.g_rd_sync[2].u_sync.stage[1]$_DFF_P_",
  "g_port[3].u_rx_fifo.wr_addr[0]$_DFF_P_",
  "g_port[3].u_rx_fifo.wr_addr[1]$_DFF_P_",
  "g_port[3].u_rx_fifo.wr_addr[2]$_DFF_P_",
]
