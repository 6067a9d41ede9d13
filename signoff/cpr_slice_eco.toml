include = "signoff/cpr_slice.limits.toml"
design = "build/eco/design.json"

[files]
synth = "build/eco/1_synth/cpr_slice.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_core_reset.meta", "u_ring_reset.meta"]
modes = ["shift"]
reason = "shift mode leaves scan_en free, so each reset synchronizer's first stage also takes its scan input, and the raw resets still reach only those first stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request*"]
reason = "the ring's update request is a level that the core synchronizes before it loads the staging register"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.ack*", "u_config.late_pilot*", "u_config.overflow*", "u_config.short_block*", "u_config.refused*", "u_config.defaults*"]
reason = "the core's acknowledge and sticky status bits are levels that the ring synchronizes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold*"]
reason = "the hold registers stay frozen while a request is open, and the staging register loads them only after the request has passed its synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after a first global placement"

[[retimed]]
registers = ["u_test_rotator.*", "u_metric.*", "u_window.*", "u_min_select.*", "u_output.*"]
reason = "the RTL check pairs the next states of none of these units' registers (R6, R7), while the equivalence check proves the whole placed netlist equal to the RTL and the bench passes on the synthesized and final netlists from random starts"

# Bounds on the change, from its estimate (see the ECO run record).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 3100

[[goal]]
figure = "cells_removed"
max = 3200

[[goal]]
figure = "nets_rerouted"
max = 9400

# The released cones of the 216 accumulator registers, whose gates drive nothing once the registers
# read their new cones. The list is the 2,715 cells that make eco removes, as the frozen check names
# them, and a run that removes any other cell fails that check.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO removes the released gates and buffers that only the accumulators' old next-state logic read"
except = [
  "_065973_", "_065974_", "_072274_", "_072275_", "_072277_", "_072278_", "_072306_", "_072319_",
  "_072320_", "_075167_", "_075168_", "_075591_", "_075598_", "_077807_", "_078614_", "_078615_",
  "_078616_", "_080348_", "_080349_", "_080350_", "_080351_", "_080352_", "_081832_", "_082966_",
  "_083296_", "_083354_", "_088305_", "_088306_", "_090728_", "_090729_", "_090730_", "_090731_",
  "_090732_", "_090733_", "_090734_", "_090735_", "_090737_", "_090738_", "_090739_", "_090740_",
  "_090741_", "_090756_", "_090757_", "_090758_", "_090762_", "_090764_", "_090765_", "_090766_",
  "_090767_", "_090768_", "_090769_", "_090770_", "_090771_", "_090772_", "_090773_", "_090774_",
  "_090786_", "_090789_", "_090790_", "_090791_", "_090792_", "_090794_", "_090795_", "_090796_",
  "_090797_", "_090798_", "_090799_", "_090823_", "_090824_", "_090825_", "_090826_", "_090827_",
  "_090828_", "_090829_", "_090830_", "_090831_", "_090832_", "_090833_", "_090834_", "_090835_",
  "_090836_", "_090837_", "_090838_", "_090839_", "_090840_", "_090841_", "_090842_", "_090844_",
  "_090846_", "_090848_", "_090849_", "_090850_", "_090851_", "_090852_", "_090853_", "_090854_",
  "_090855_", "_090856_", "_090857_", "_090859_", "_090862_", "_090880_", "_090881_", "_090883_",
  "_090884_", "_090885_", "_090886_", "_090887_", "_090889_", "_090890_", "_090892_", "_090893_",
  "_090895_", "_090896_", "_090898_", "_090899_", "_090900_", "_090901_", "_090902_", "_090903_",
  "_090904_", "_090905_", "_090906_", "_090907_", "_090908_", "_090909_", "_090910_", "_090911_",
  "_090912_", "_090913_", "_090915_", "_090916_", "_090917_", "_090918_", "_090919_", "_090920_",
  "_090921_", "_090922_", "_090923_", "_090924_", "_090925_", "_090926_", "_090927_", "_090928_",
  "_090929_", "_090931_", "_090933_", "_090934_", "_090935_", "_090936_", "_090937_", "_090938_",
  "_090939_", "_090940_", "_090941_", "_090942_", "_090943_", "_090944_", "_090945_", "_090946_",
  "_090947_", "_090948_", "_090949_", "_090950_", "_090951_", "_090952_", "_090954_", "_090955_",
  "_090956_", "_090957_", "_090958_", "_090961_", "_090962_", "_090963_", "_090965_", "_090966_",
  "_090967_", "_090969_", "_090970_", "_090971_", "_090972_", "_090973_", "_090974_", "_090975_",
  "_090976_", "_090977_", "_090978_", "_090979_", "_090980_", "_090981_", "_090982_", "_090983_",
  "_090984_", "_090985_", "_090986_", "_090987_", "_090993_", "_090994_", "_090995_", "_090996_",
  "_090997_", "_090998_", "_090999_", "_091000_", "_091001_", "_091005_", "_091006_", "_091007_",
  "_091008_", "_091009_", "_091010_", "_091011_", "_091013_", "_091014_", "_091015_", "_091017_",
  "_091018_", "_091019_", "_091020_", "_091021_", "_091022_", "_091023_", "_091024_", "_091025_",
  "_091026_", "_091027_", "_091028_", "_091029_", "_091030_", "_091031_", "_091032_", "_091033_",
  "_091063_", "_091068_", "_091069_", "_091070_", "_091071_", "_091072_", "_091073_", "_091074_",
  "_091075_", "_091076_", "_091077_", "_091078_", "_091079_", "_094982_", "_094983_", "_094984_",
  "_094985_", "_094986_", "_094987_", "_094988_", "_094989_", "_094990_", "_094991_", "_094992_",
  "_094993_", "_094994_", "_094995_", "_094996_", "_094997_", "_094998_", "_094999_", "_095000_",
  "_095001_", "_095002_", "_095062_", "_095063_", "_095064_", "_095066_", "_095068_", "_095070_",
  "_095072_", "_095074_", "_095076_", "_095078_", "_095082_", "_095083_", "_095084_", "_095086_",
  "_095087_", "_095088_", "_095089_", "_095090_", "_095091_", "_095092_", "_095094_", "_095096_",
  "_095098_", "_095100_", "_095102_", "_095106_", "_095107_", "_095108_", "_095110_", "_095111_",
  "_095112_", "_095113_", "_095114_", "_095115_", "_095116_", "_095117_", "_095118_", "_095119_",
  "_095120_", "_095121_", "_095122_", "_095123_", "_095124_", "_095125_", "_095126_", "_095127_",
  "_095128_", "_095129_", "_095130_", "_095131_", "_095132_", "_095133_", "_095134_", "_095135_",
  "_095136_", "_095137_", "_095138_", "_095139_", "_095140_", "_095141_", "_095142_", "_095143_",
  "_095144_", "_095145_", "_095146_", "_095148_", "_095149_", "_095150_", "_095151_", "_095152_",
  "_095153_", "_095154_", "_095155_", "_095156_", "_095157_", "_095158_", "_095159_", "_095160_",
  "_095161_", "_095162_", "_095163_", "_095164_", "_095165_", "_095166_", "_095167_", "_095168_",
  "_095169_", "_095170_", "_095171_", "_095172_", "_095173_", "_095174_", "_095175_", "_095176_",
  "_095177_", "_095178_", "_095179_", "_095181_", "_095182_", "_095183_", "_095184_", "_095185_",
  "_095186_", "_095187_", "_095188_", "_095189_", "_095190_", "_095191_", "_095192_", "_095193_",
  "_095273_", "_095274_", "_095275_", "_095276_", "_095277_", "_095279_", "_095281_", "_095282_",
  "_095284_", "_095288_", "_095293_", "_095294_", "_095295_", "_095298_", "_095299_", "_095300_",
  "_095302_", "_095304_", "_095306_", "_095308_", "_095310_", "_095312_", "_095317_", "_095318_",
  "_095319_", "_095320_", "_095321_", "_095322_", "_095323_", "_095324_", "_095325_", "_095326_",
  "_095327_", "_095328_", "_095329_", "_095330_", "_095331_", "_095332_", "_095333_", "_095334_",
  "_095335_", "_095336_", "_095337_", "_095338_", "_095339_", "_095340_", "_095341_", "_095342_",
  "_095343_", "_095344_", "_095345_", "_095346_", "_095347_", "_095348_", "_095349_", "_095350_",
  "_095351_", "_095352_", "_095353_", "_095354_", "_095356_", "_095357_", "_095358_", "_095359_",
  "_095360_", "_095361_", "_095362_", "_095363_", "_095364_", "_095365_", "_095366_", "_095367_",
  "_095368_", "_095369_", "_095370_", "_095371_", "_095372_", "_095373_", "_095374_", "_095375_",
  "_095376_", "_095377_", "_095378_", "_095379_", "_095380_", "_095381_", "_095383_", "_095395_",
  "_095396_", "_095401_", "_095402_", "_095407_", "_095408_", "_095410_", "_095411_", "_095412_",
  "_095413_", "_095416_", "_095417_", "_095421_", "_095426_", "_095427_", "_095432_", "_095433_",
  "_095435_", "_095436_", "_095437_", "_095438_", "_095439_", "_095440_", "_095441_", "_095445_",
  "_095446_", "_095452_", "_095453_", "_095458_", "_095459_", "_095461_", "_095462_", "_095463_",
  "_095464_", "_095465_", "_095469_", "_095471_", "_095472_", "_095473_", "_095474_", "_095475_",
  "_095476_", "_095477_", "_095478_", "_095479_", "_095480_", "_095481_", "_095482_", "_095483_",
  "_095484_", "_095485_", "_095486_", "_095487_", "_095488_", "_095489_", "_095490_", "_095491_",
  "_095492_", "_095493_", "_095494_", "_095495_", "_095496_", "_095497_", "_095498_", "_095499_",
  "_095500_", "_095501_", "_095502_", "_095503_", "_095504_", "_095505_", "_095506_", "_095507_",
  "_095508_", "_095509_", "_095510_", "_095511_", "_095512_", "_095513_", "_095514_", "_095515_",
  "_095516_", "_095518_", "_095519_", "_095520_", "_095521_", "_095525_", "_095526_", "_095527_",
  "_095528_", "_095529_", "_095530_", "_095531_", "_095532_", "_095533_", "_095535_", "_095536_",
  "_095537_", "_095538_", "_095539_", "_095541_", "_095542_", "_095543_", "_095544_", "_095545_",
  "_095546_", "_095547_", "_095548_", "_095549_", "_095550_", "_095551_", "_095553_", "_095555_",
  "_095556_", "_095557_", "_095558_", "_095559_", "_095560_", "_095561_", "_095562_", "_095563_",
  "_095564_", "_095565_", "_095567_", "_095568_", "_095569_", "_095570_", "_095571_", "_095572_",
  "_095573_", "_095574_", "_095575_", "_095576_", "_095577_", "_095578_", "_095582_", "_095583_",
  "_095584_", "_095585_", "_095586_", "_095587_", "_095588_", "_095589_", "_095590_", "_095591_",
  "_095592_", "_095593_", "_095595_", "_095596_", "_095597_", "_095598_", "_095599_", "_095600_",
  "_095602_", "_095603_", "_095607_", "_095608_", "_095609_", "_095610_", "_095612_", "_095613_",
  "_095614_", "_095615_", "_095616_", "_095618_", "_095619_", "_095620_", "_095621_", "_095622_",
  "_095623_", "_095624_", "_095633_", "_095634_", "_095635_", "_095636_", "_095637_", "_095638_",
  "_095639_", "_095640_", "_095641_", "_095642_", "_095643_", "_095644_", "_095645_", "_095646_",
  "_095650_", "_095654_", "_095658_", "_095662_", "_095666_", "_095670_", "_095674_", "_095679_",
  "_095686_", "_095687_", "_095688_", "_095689_", "_095690_", "_095691_", "_095695_", "_095696_",
  "_095697_", "_095698_", "_095699_", "_095700_", "_095701_", "_095702_", "_095703_", "_095704_",
  "_095705_", "_095706_", "_095707_", "_095711_", "_095715_", "_095719_", "_095723_", "_095730_",
  "_095731_", "_095735_", "_095742_", "_095745_", "_095748_", "_095749_", "_095751_", "_095752_",
  "_095756_", "_095757_", "_095758_", "_095759_", "_095760_", "_095761_", "_095762_", "_095763_",
  "_095764_", "_095765_", "_095766_", "_095767_", "_095768_", "_095769_", "_095770_", "_095771_",
  "_095772_", "_095773_", "_095774_", "_095775_", "_095776_", "_095777_", "_095778_", "_095779_",
  "_095780_", "_095781_", "_095782_", "_095783_", "_095784_", "_095785_", "_095786_", "_095787_",
  "_095788_", "_095789_", "_095790_", "_095791_", "_095792_", "_095793_", "_095794_", "_095795_",
  "_095796_", "_095797_", "_095798_", "_095799_", "_095800_", "_095801_", "_095802_", "_095803_",
  "_095804_", "_095805_", "_095806_", "_095807_", "_095808_", "_095809_", "_095810_", "_095811_",
  "_095812_", "_095813_", "_095814_", "_095815_", "_095816_", "_095817_", "_095818_", "_095819_",
  "_095820_", "_095821_", "_095822_", "_095840_", "_095841_", "_095849_", "_095854_", "_095855_",
  "_095856_", "_095857_", "_095858_", "_095859_", "_095867_", "_095868_", "_095872_", "_095875_",
  "_095879_", "_095885_", "_095889_", "_095896_", "_095897_", "_095898_", "_095899_", "_095900_",
  "_095901_", "_095902_", "_095903_", "_095904_", "_095905_", "_095906_", "_095907_", "_095908_",
  "_095909_", "_095910_", "_095911_", "_095912_", "_095913_", "_095914_", "_095915_", "_095916_",
  "_095917_", "_095918_", "_095919_", "_095920_", "_095921_", "_095922_", "_095923_", "_095924_",
  "_095925_", "_095926_", "_095927_", "_095928_", "_095929_", "_095930_", "_095931_", "_095932_",
  "_095933_", "_095934_", "_095935_", "_095939_", "_095948_", "_095951_", "_095952_", "_095953_",
  "_095954_", "_095963_", "_095964_", "_095965_", "_095966_", "_095967_", "_095968_", "_095969_",
  "_095970_", "_095971_", "_095972_", "_095973_", "_095974_", "_095975_", "_095976_", "_095977_",
  "_095978_", "_095979_", "_095980_", "_095981_", "_095982_", "_095983_", "_095984_", "_095985_",
  "_095986_", "_095987_", "_095988_", "_095989_", "_095990_", "_095991_", "_095992_", "_095993_",
  "_095994_", "_095995_", "_095996_", "_095997_", "_095998_", "_095999_", "_096000_", "_096001_",
  "_096002_", "_096003_", "_096004_", "_096005_", "_096006_", "_096007_", "_096008_", "_096009_",
  "_096010_", "_096011_", "_096012_", "_096013_", "_096014_", "_096015_", "_096016_", "_096017_",
  "_096018_", "_096024_", "_096025_", "_096026_", "_096027_", "_096028_", "_096029_", "_096030_",
  "_096031_", "_096032_", "_096033_", "_096034_", "_096035_", "_096036_", "_096037_", "_096038_",
  "_096039_", "_096040_", "_096041_", "_096042_", "_096043_", "_096044_", "_096045_", "_096050_",
  "_096051_", "_096052_", "_096053_", "_096054_", "_096055_", "_096056_", "_096057_", "_096058_",
  "_096059_", "_096060_", "_096061_", "_096062_", "_096063_", "_096064_", "_096065_", "_096066_",
  "_096067_", "_096068_", "_096069_", "_096070_", "_096071_", "_096072_", "_096073_", "_096074_",
  "_096075_", "_096076_", "_096077_", "_096078_", "_096079_", "_096080_", "_096081_", "_096082_",
  "_096083_", "_096084_", "_096085_", "_096086_", "_096087_", "_096088_", "_096089_", "_096090_",
  "_096091_", "_096092_", "_096093_", "_096094_", "_096095_", "_096096_", "_096097_", "_096098_",
  "_096099_", "_096100_", "_096101_", "_096102_", "_096103_", "_096104_", "_096105_", "_096106_",
  "_096107_", "_096108_", "_096109_", "_096110_", "_096111_", "_096112_", "_096113_", "_096114_",
  "_096115_", "_096116_", "_096117_", "_096118_", "_096119_", "_096120_", "_096121_", "_096122_",
  "_096123_", "_096124_", "_096125_", "_096126_", "_096127_", "_096128_", "_096129_", "_096130_",
  "_096131_", "_096132_", "_096133_", "_096134_", "_096135_", "_096136_", "_096137_", "_096138_",
  "_096139_", "_096140_", "_096141_", "_096142_", "_096143_", "_096148_", "_096149_", "_096150_",
  "_096151_", "_096152_", "_096153_", "_096154_", "_096155_", "_096156_", "_096157_", "_096158_",
  "_096159_", "_096160_", "_096161_", "_096162_", "_096163_", "_096164_", "_096165_", "_096166_",
  "_096167_", "_096168_", "_096169_", "_096170_", "_096171_", "_096172_", "_096173_", "_096174_",
  "_096175_", "_096176_", "_096177_", "_096178_", "_096179_", "_096180_", "_096181_", "_096182_",
  "_096183_", "_096200_", "_096201_", "_096202_", "_096203_", "_096204_", "_096205_", "_096206_",
  "_096207_", "_096208_", "_096209_", "_096210_", "_096211_", "_096212_", "_096213_", "_096214_",
  "_096215_", "_096216_", "_096217_", "_096218_", "_096219_", "_096220_", "_096221_", "_096222_",
  "_096223_", "_096224_", "_096225_", "_096226_", "_096227_", "_096228_", "_096229_", "_096230_",
  "_096231_", "_096232_", "_096233_", "_096234_", "_096235_", "_096236_", "_096237_", "_096238_",
  "_096239_", "_096240_", "_096241_", "_096242_", "_096243_", "_096244_", "_096245_", "_096246_",
  "_096247_", "_096248_", "_096249_", "_096250_", "_096251_", "_096252_", "_096253_", "_096254_",
  "_096255_", "_096256_", "_096257_", "_096258_", "_096259_", "_096260_", "_096261_", "_096262_",
  "_096263_", "_096264_", "_096265_", "_096266_", "_096267_", "_096268_", "_096269_", "_096270_",
  "_096271_", "_096272_", "_096273_", "_096274_", "_096275_", "_096276_", "_096277_", "_096278_",
  "_096279_", "_096280_", "_096281_", "_096282_", "_096283_", "_096284_", "_096285_", "_096286_",
  "_096287_", "_096288_", "_096289_", "_097779_", "_097851_", "_097852_", "_097853_", "_097854_",
  "_097855_", "_097856_", "_097857_", "_097858_", "_097859_", "_097860_", "_097861_", "_097862_",
  "_097863_", "_097864_", "_097865_", "_097866_", "_097867_", "_097868_", "_097869_", "_097870_",
  "_097871_", "_097872_", "_097873_", "_097874_", "_097875_", "_097876_", "_097877_", "_097878_",
  "_097879_", "_097880_", "_097881_", "_097882_", "_097883_", "_097884_", "_097885_", "_097886_",
  "_097887_", "_097888_", "_097889_", "_097890_", "_097891_", "_097892_", "_097893_", "_097894_",
  "_097895_", "_097896_", "_097897_", "_097898_", "_097899_", "_097900_", "_097901_", "_097902_",
  "_097903_", "_097904_", "_097905_", "_097906_", "_097907_", "_097908_", "_097909_", "_097910_",
  "_097911_", "_097912_", "_097913_", "_097914_", "_097915_", "_097916_", "_097917_", "_097918_",
  "_097919_", "_097920_", "_097921_", "_097922_", "_097923_", "_097924_", "_097925_", "_097926_",
  "_097927_", "_097928_", "_097929_", "_097930_", "_097931_", "_097932_", "_097933_", "_097934_",
  "_097935_", "_097936_", "_097937_", "_097938_", "_097939_", "_097940_", "_097941_", "_097942_",
  "_097943_", "_097944_", "_097945_", "_097946_", "_097947_", "_097948_", "_097949_", "_097950_",
  "_097951_", "_097952_", "_097953_", "_097954_", "_097955_", "_097956_", "_097957_", "_097958_",
  "_097959_", "_097960_", "_097961_", "_097962_", "_097963_", "_097964_", "_097965_", "_097966_",
  "_097967_", "_097968_", "_097969_", "_097970_", "_097971_", "_097972_", "_097973_", "_097976_",
  "_097977_", "_097978_", "_097979_", "_097980_", "_097981_", "_097982_", "_097983_", "_097984_",
  "_097985_", "_097986_", "_097987_", "_097988_", "_097989_", "_097990_", "_097991_", "_097992_",
  "_097993_", "_100868_", "_100869_", "_100872_", "_100874_", "_100875_", "_100879_", "_100881_",
  "_100882_", "_100883_", "_100884_", "_100886_", "_100887_", "_100888_", "_100890_", "_100892_",
  "_100893_", "_100894_", "_100895_", "_100897_", "_100898_", "_100899_", "_100900_", "_100901_",
  "_100902_", "_100903_", "_100904_", "_100906_", "_100907_", "_100908_", "_100909_", "_100911_",
  "_100913_", "_100914_", "_100915_", "_100916_", "_100917_", "_100918_", "_100919_", "_100920_",
  "_100921_", "_100922_", "_100923_", "_100924_", "_100925_", "_100926_", "_100927_", "_100928_",
  "_100929_", "_100930_", "_100931_", "_100932_", "_100933_", "_100934_", "_100935_", "_100936_",
  "_100937_", "_100938_", "_100939_", "_100940_", "_100941_", "_100942_", "_100943_", "_100944_",
  "_100945_", "_100946_", "_100947_", "_100948_", "_100950_", "_100951_", "_100952_", "_100953_",
  "_100954_", "_100955_", "_100956_", "_100957_", "_100958_", "_100960_", "_100961_", "_100962_",
  "_100963_", "_100965_", "_100966_", "_100967_", "_100968_", "_100969_", "_100970_", "_100971_",
  "_100973_", "_100974_", "_100975_", "_100976_", "_100977_", "_100978_", "_100979_", "_100980_",
  "_100981_", "_100982_", "_100983_", "_100984_", "_100985_", "_100986_", "_100987_", "_100988_",
  "_100989_", "_100990_", "_100995_", "_100996_", "_100997_", "_100998_", "_100999_", "_101000_",
  "_101001_", "_101002_", "_101003_", "_101004_", "_101005_", "_101006_", "_101007_", "_101012_",
  "_101013_", "_101014_", "_101015_", "_101016_", "_101017_", "_101018_", "_101019_", "_101026_",
  "_101041_", "_101042_", "_101043_", "_101044_", "_101045_", "_101046_", "_101047_", "_101048_",
  "_101050_", "_101051_", "_101052_", "_101053_", "_101054_", "_101059_", "_101060_", "_101066_",
  "_101067_", "_101068_", "_101069_", "_101070_", "_101071_", "_101072_", "_101073_", "_101074_",
  "_101075_", "_101076_", "_101077_", "_101078_", "_101080_", "_101081_", "_101082_", "_101083_",
  "_101084_", "_101085_", "_101090_", "_101091_", "_101097_", "_101098_", "_101099_", "_101105_",
  "_101106_", "_101107_", "_101108_", "_101109_", "_101117_", "_101118_", "_101119_", "_101120_",
  "_101121_", "_101122_", "_101123_", "_101124_", "_101125_", "_101126_", "_101127_", "_101128_",
  "_101129_", "_101130_", "_101131_", "_101132_", "_101133_", "_101134_", "_101135_", "_101136_",
  "_101137_", "_101138_", "_101139_", "_101140_", "_101141_", "_101142_", "_101143_", "_101144_",
  "_101145_", "_101146_", "_101147_", "_101148_", "_101149_", "_101150_", "_101151_", "_101152_",
  "_101153_", "_101154_", "_101155_", "_101156_", "_101157_", "_101158_", "_101159_", "_101160_",
  "_101161_", "_101162_", "_101163_", "_101164_", "_101165_", "_101166_", "_101167_", "_101168_",
  "_101169_", "_101170_", "_101171_", "_101172_", "_101173_", "_101174_", "_101175_", "_101176_",
  "_101177_", "_101178_", "_101179_", "_101180_", "_101181_", "_101182_", "_101183_", "_101184_",
  "_101185_", "_101186_", "_101187_", "_101188_", "_101189_", "_101190_", "_101191_", "_101192_",
  "_101193_", "_101194_", "_101195_", "_101196_", "_101197_", "_101198_", "_101199_", "_101200_",
  "_101201_", "_101202_", "_101203_", "_101204_", "_101205_", "_101206_", "_101207_", "_101208_",
  "_101209_", "_101210_", "_101211_", "_101212_", "_101213_", "_101214_", "_101215_", "_101216_",
  "_101217_", "_101218_", "_101219_", "_101220_", "_101221_", "_101222_", "_101223_", "_101224_",
  "_101225_", "_101226_", "_101227_", "_101228_", "_101229_", "_101230_", "_101231_", "_101232_",
  "_101233_", "_101234_", "_101235_", "_101236_", "_101237_", "_101238_", "_101239_", "_101240_",
  "_101241_", "_101242_", "_101243_", "_101244_", "_101245_", "_101246_", "_101247_", "_101248_",
  "_101249_", "_101250_", "_101251_", "_101252_", "_101253_", "_101254_", "_101255_", "_101256_",
  "_101257_", "_101258_", "_101259_", "_101260_", "_101261_", "_101262_", "_101263_", "_101264_",
  "_101265_", "_101266_", "_101267_", "_101268_", "_101269_", "_101270_", "_101271_", "_101272_",
  "_101273_", "_101274_", "_101275_", "_101276_", "_101277_", "_101278_", "_101279_", "_101280_",
  "_101281_", "_101282_", "_101283_", "_101284_", "_101285_", "_101286_", "_101287_", "_101288_",
  "_101289_", "_101290_", "_101291_", "_101292_", "_101293_", "_101294_", "_101295_", "_101296_",
  "_102044_", "_102060_", "_102061_", "_102082_", "_102085_", "_102088_", "_102091_", "_102094_",
  "_102097_", "_102100_", "_102103_", "_102104_", "_102107_", "_102118_", "_102121_", "_102122_",
  "_102125_", "_102160_", "_102169_", "_102170_", "_102176_", "_102178_", "_102179_", "_102183_",
  "_102186_", "_102189_", "_102192_", "_102244_", "_102245_", "_102246_", "_102248_", "_102249_",
  "_102250_", "_102251_", "_102252_", "_102258_", "_102262_", "_102263_", "_102268_", "_102269_",
  "_102270_", "_102275_", "_102276_", "_102277_", "_102283_", "_102284_", "_102285_", "_102290_",
  "_102291_", "_102292_", "_102293_", "_102294_", "_102295_", "_102296_", "_102297_", "_102298_",
  "_102299_", "_102300_", "_102301_", "_102303_", "_102305_", "_102306_", "_102307_", "_102308_",
  "_102309_", "_102310_", "_102311_", "_102315_", "_102316_", "_102317_", "_102318_", "_102319_",
  "_102320_", "_102324_", "_102325_", "_102326_", "_102327_", "_102328_", "_102329_", "_102330_",
  "_102331_", "_102335_", "_102336_", "_102337_", "_102338_", "_102339_", "_102342_", "_102343_",
  "_102344_", "_102345_", "_102346_", "_102347_", "_102348_", "_102349_", "_102350_", "_102355_",
  "_102356_", "_102357_", "_102358_", "_102359_", "_102360_", "_102361_", "_102362_", "_102363_",
  "_102364_", "_102365_", "_102366_", "_102367_", "_102368_", "_102369_", "_102370_", "_102371_",
  "_102372_", "_102373_", "_102374_", "_102375_", "_102376_", "_102377_", "_102378_", "_102379_",
  "_102380_", "_102381_", "_102382_", "_102383_", "_102384_", "_102385_", "_102386_", "_102387_",
  "_102388_", "_102389_", "_102390_", "_102391_", "_102392_", "_102393_", "_102394_", "_102395_",
  "_102401_", "_102402_", "_102403_", "_102404_", "_102405_", "_102406_", "_102407_", "_102408_",
  "_102411_", "_102412_", "_102416_", "_102417_", "_102424_", "_102425_", "_102426_", "_102427_",
  "_102432_", "_102433_", "_102438_", "_102439_", "_102440_", "_102441_", "_102446_", "_102447_",
  "_102455_", "_102456_", "_102457_", "_102458_", "_102459_", "_102460_", "_102461_", "_102462_",
  "_102463_", "_102464_", "_102465_", "_102466_", "_102467_", "_102468_", "_102469_", "_102470_",
  "_102471_", "_102472_", "_102473_", "_102474_", "_102475_", "_102476_", "_102477_", "_102478_",
  "_102479_", "_102480_", "_102481_", "_102482_", "_102483_", "_102484_", "_102485_", "_102486_",
  "_102487_", "_102488_", "_102489_", "_102490_", "_102491_", "_102492_", "_102493_", "_102494_",
  "_102495_", "_102496_", "_102497_", "_102498_", "_102499_", "_102500_", "_102507_", "_102508_",
  "_102511_", "_102512_", "_102513_", "_102514_", "_102515_", "_102516_", "_102517_", "_102518_",
  "_102519_", "_102520_", "_102521_", "_102522_", "_102523_", "_102524_", "_102525_", "_102526_",
  "_102527_", "_102528_", "_102529_", "_102530_", "_102531_", "_102532_", "_102533_", "_102534_",
  "_102535_", "_102536_", "_102537_", "_102538_", "_102539_", "_102540_", "_102541_", "_102542_",
  "_102543_", "_102544_", "_102545_", "_102546_", "_102547_", "_102548_", "_102549_", "_102550_",
  "_102551_", "_102560_", "_102561_", "_102562_", "_102563_", "_102564_", "_102565_", "_102566_",
  "_102567_", "_102568_", "_102569_", "_102570_", "_102571_", "_102572_", "_102573_", "_102574_",
  "_102575_", "_102576_", "_102577_", "_102578_", "_102579_", "_102580_", "_102581_", "_102582_",
  "_102583_", "_102584_", "_102585_", "_102586_", "_102587_", "_102588_", "_102589_", "_102590_",
  "_102591_", "_102592_", "_102593_", "_102594_", "_102595_", "_102596_", "_102597_", "_102598_",
  "_102599_", "_102600_", "_102601_", "_102602_", "_102603_", "_102604_", "_102605_", "_102606_",
  "_102607_", "_102608_", "_102609_", "_102610_", "_102611_", "_102612_", "_102613_", "_102614_",
  "_102615_", "_102616_", "_102617_", "_102618_", "_102619_", "_102620_", "_102621_", "_102622_",
  "_102623_", "_102624_", "_102625_", "_102626_", "_102629_", "_102630_", "_103928_", "_103929_",
  "_103930_", "_103931_", "_103933_", "_103934_", "_103935_", "_103936_", "_103937_", "_103938_",
  "_103939_", "_103940_", "_103942_", "_103943_", "_103944_", "_103945_", "_103946_", "_103947_",
  "_103948_", "_103949_", "_103951_", "_103953_", "_103954_", "_103955_", "_103956_", "_103958_",
  "_103963_", "_103964_", "_103965_", "_103967_", "_103968_", "_103969_", "_103970_", "_103971_",
  "_103973_", "_103974_", "_103975_", "_103976_", "_103977_", "_103978_", "_103980_", "_103981_",
  "_103982_", "_103984_", "_103985_", "_103987_", "_103988_", "_103989_", "_103991_", "_103992_",
  "_103993_", "_103995_", "_103996_", "_103997_", "_103998_", "_104000_", "_104002_", "_104003_",
  "_104004_", "_104005_", "_104006_", "_104806_", "_104809_", "_104810_", "_104811_", "_104812_",
  "_104813_", "_104814_", "_104815_", "_104817_", "_104819_", "_104820_", "_104821_", "_104822_",
  "_104823_", "_104825_", "_104826_", "_104829_", "_104830_", "_104831_", "_104832_", "_104833_",
  "_104836_", "_104837_", "_104839_", "_104840_", "_104843_", "_104844_", "_104845_", "_104846_",
  "_104847_", "_104848_", "_104849_", "_104850_", "_104851_", "_104852_", "_104854_", "_104855_",
  "_104856_", "_104857_", "_104858_", "_104859_", "_104860_", "_104861_", "_104862_", "_104863_",
  "_104864_", "_104865_", "_104866_", "_104867_", "_104868_", "_104870_", "_104871_", "_104873_",
  "_104874_", "_104876_", "_104877_", "_104878_", "_104879_", "_104880_", "_104881_", "_104882_",
  "_104883_", "_104884_", "_104887_", "_104888_", "_104889_", "_104892_", "_104894_", "_104895_",
  "_104896_", "_104897_", "_104898_", "_104899_", "_104900_", "_104901_", "_104902_", "_104903_",
  "_104904_", "_104905_", "_104906_", "_104907_", "_104908_", "_104909_", "_104910_", "_104911_",
  "_104912_", "_104913_", "_104914_", "_104915_", "_104916_", "_104917_", "_104918_", "_104919_",
  "_104920_", "_104921_", "_104922_", "_104923_", "_104924_", "_104925_", "_104927_", "_104928_",
  "_104929_", "_104930_", "_104931_", "_104934_", "_104935_", "_104936_", "_104937_", "_104938_",
  "_104941_", "_104942_", "_104943_", "_104944_", "_104945_", "_104946_", "_104947_", "_104948_",
  "_104949_", "_104950_", "_104951_", "_104952_", "_104953_", "_104954_", "_104955_", "_104956_",
  "_104957_", "_104958_", "_104959_", "_104960_", "_104961_", "_104962_", "_104963_", "_104964_",
  "_104965_", "_104966_", "_104967_", "_104968_", "_104969_", "_104970_", "_104971_", "_104972_",
  "_104973_", "_104974_", "_104975_", "_104976_", "_104977_", "_105233_", "_105236_", "_105243_",
  "_105250_", "_105251_", "_105252_", "_105253_", "_105254_", "_105255_", "_105256_", "_105257_",
  "_105258_", "_105259_", "_105260_", "_105261_", "_105262_", "_105263_", "_105264_", "_105265_",
  "_105266_", "_105267_", "_105268_", "_105269_", "_105270_", "_105271_", "_105272_", "_105273_",
  "_105274_", "_105275_", "_105276_", "_105277_", "_105278_", "_105279_", "_105280_", "_105281_",
  "_105282_", "_105283_", "_105284_", "_105285_", "_105286_", "_105287_", "_105288_", "_105289_",
  "_105290_", "_105291_", "_105292_", "_105293_", "_105294_", "_105295_", "_105296_", "_105297_",
  "_105298_", "_105299_", "_105300_", "_105301_", "_105302_", "_105303_", "_105304_", "_105305_",
  "_105306_", "_105307_", "_105308_", "_105309_", "_105311_", "_105312_", "_105313_", "_105314_",
  "_105316_", "_105317_", "_105318_", "_105319_", "_105320_", "_105321_", "_105322_", "_105323_",
  "_105324_", "_105325_", "_105326_", "_105327_", "_105328_", "_105329_", "_105330_", "_105331_",
  "_105332_", "_105333_", "_105334_", "_105335_", "_105336_", "_105337_", "_105338_", "_105339_",
  "_105341_", "_105342_", "_105343_", "_105344_", "_105345_", "_105346_", "_105347_", "_105348_",
  "_105351_", "_105352_", "_105354_", "_105355_", "_105358_", "_105359_", "_105360_", "_105361_",
  "_105362_", "_105363_", "_105364_", "_105365_", "_105366_", "_105367_", "_105368_", "_105369_",
  "_105370_", "_105371_", "_105372_", "_105374_", "_105375_", "_105376_", "_105377_", "_105378_",
  "_105379_", "_105380_", "_105381_", "_105382_", "_105383_", "_105384_", "_105385_", "_105386_",
  "_105387_", "_105388_", "_105389_", "_105390_", "_105391_", "_105392_", "_105393_", "_105394_",
  "_105395_", "_105396_", "_105397_", "_105398_", "_105399_", "_105400_", "_105401_", "_105402_",
  "_105403_", "_105404_", "_105405_", "_105406_", "_105407_", "_105408_", "_105409_", "_105410_",
  "_105411_", "_105417_", "_105418_", "_105419_", "_105420_", "_105421_", "_105430_", "_105431_",
  "_105432_", "_105433_", "_105434_", "_105435_", "_105436_", "_105437_", "_105438_", "_105439_",
  "_105440_", "_105441_", "_105442_", "_105443_", "_105444_", "_105445_", "_105446_", "_105447_",
  "_105448_", "_105449_", "_105450_", "_105451_", "_105452_", "_105453_", "_105454_", "_105455_",
  "_105456_", "_105457_", "_105458_", "_105459_", "_105460_", "_105461_", "_105462_", "_105463_",
  "_105464_", "_105465_", "_105466_", "_105467_", "_105468_", "_105469_", "_105470_", "_105471_",
  "_105472_", "_105473_", "_105474_", "_105475_", "_105476_", "_105477_", "_105478_", "_105479_",
  "_105480_", "_105481_", "_105482_", "_105483_", "_105484_", "_105485_", "_105486_", "_105487_",
  "_105488_", "_105489_", "_105490_", "_105491_", "_105492_", "_105493_", "_105494_", "_105495_",
  "_105496_", "_105497_", "_105498_", "_105499_", "_105500_", "_105501_", "_105502_", "_105503_",
  "_105504_", "_105505_", "_105506_", "_105507_", "_105508_", "_105509_", "_105510_", "_105511_",
  "_105512_", "_105513_", "_105514_", "_105515_", "_105516_", "_105517_", "_105518_", "_105519_",
  "_105520_", "_105521_", "_105522_", "_106279_", "_106280_", "_106281_", "_106282_", "_106283_",
  "_106284_", "_106285_", "_106286_", "_106287_", "_106288_", "_106289_", "_106290_", "_106291_",
  "_106292_", "_106293_", "_106294_", "_106295_", "_106296_", "_106297_", "_106298_", "_106299_",
  "_106300_", "_106301_", "_106302_", "_106303_", "_106304_", "_106305_", "_106306_", "_106307_",
  "_106308_", "_106309_", "_106310_", "_106311_", "_106312_", "_106313_", "_106314_", "_106315_",
  "_106316_", "_106317_", "_106318_", "_106319_", "_106320_", "_106321_", "_106322_", "_106323_",
  "_106324_", "_106325_", "_106326_", "_106327_", "_106328_", "_106329_", "_106330_", "_106331_",
  "_106332_", "_106333_", "_106334_", "_106335_", "_106336_", "_106337_", "_106338_", "_106339_",
  "_106340_", "_106341_", "_106342_", "_106343_", "_106344_", "_106345_", "_106346_", "_106347_",
  "_106348_", "_106349_", "_106350_", "_106351_", "_106352_", "_106353_", "_106354_", "_106355_",
  "_106356_", "_106357_", "_106358_", "_106359_", "_106804_", "_106805_", "_106806_", "_106807_",
  "_106808_", "_106809_", "_106810_", "_106811_", "_106812_", "_106813_", "_106814_", "_106815_",
  "_106816_", "_106817_", "_106818_", "_106819_", "_106820_", "_106821_", "_106822_", "_106823_",
  "_106824_", "_106825_", "_106826_", "_106827_", "_106828_", "_106829_", "_106830_", "_106831_",
  "_106832_", "_106833_", "_106834_", "_106835_", "_106836_", "_106837_", "_106838_", "_106839_",
  "_106840_", "_106841_", "_106842_", "_106843_", "_106844_", "_106845_", "_106846_", "_106847_",
  "_106848_", "_106849_", "_106850_", "_106851_", "_106852_", "_106853_", "_106854_", "_106855_",
  "_106856_", "_106857_", "_106858_", "_106859_", "_106860_", "_106861_", "_106862_", "_106947_",
  "_107026_", "_107027_", "_107028_", "_107029_", "_107030_", "_107031_", "_107032_", "_107033_",
  "_107034_", "_107035_", "_107036_", "_107037_", "_107038_", "_107039_", "_107040_", "_107041_",
  "_107042_", "_107043_", "_107044_", "_107045_", "_107046_", "_107047_", "_107048_", "_107049_",
  "_107050_", "_107051_", "_107052_", "_107053_", "_107059_", "_107060_", "_107061_", "_107062_",
  "_107063_", "_107064_", "_107065_", "_107066_", "_107067_", "_107068_", "_107069_", "_107070_",
  "_107071_", "_107072_", "_107073_", "_107222_", "_107223_", "_107224_", "_107225_", "_107226_",
  "_107227_", "_107228_", "_107229_", "_107230_", "_107231_", "_107232_", "_107233_", "_107234_",
  "_107235_", "_107236_", "_107237_", "_107238_", "_107239_", "_107240_", "_107241_", "_107242_",
  "_107243_", "_107244_", "_107245_", "_107246_", "_107247_", "_107248_", "_107249_", "_107250_",
  "_107251_", "_107252_", "_107253_", "_107254_", "_107255_", "_107256_", "_107257_", "_107258_",
  "_107259_", "_107260_", "_107261_", "_107262_", "_107263_", "_107264_", "_107265_", "_107266_",
  "_107267_", "_107268_", "_107269_", "_107270_", "_107271_", "_107272_", "_107273_", "_107274_",
  "_107275_", "_107276_", "_107277_", "_107278_", "_107279_", "_107280_", "_107281_", "_107282_",
  "_107283_", "_107284_", "_107285_", "_107286_", "_107287_", "_107288_", "_107289_", "_107290_",
  "_107291_", "_107292_", "_107414_", "_107415_", "_107416_", "_107417_", "rebuffer1010", "rebuffer1011",
  "rebuffer1013", "rebuffer1015", "rebuffer1020", "rebuffer1021", "rebuffer1022", "rebuffer1023", "rebuffer1025", "rebuffer1026",
  "rebuffer1027", "rebuffer1028", "rebuffer1029", "rebuffer1046", "rebuffer1047", "rebuffer1052", "rebuffer1053", "rebuffer1058",
  "rebuffer1934", "rebuffer1935", "rebuffer2131", "rebuffer2222", "rebuffer2223", "rebuffer2228", "rebuffer2229", "rebuffer2230",
  "rebuffer2277", "rebuffer2278", "rebuffer2279", "rebuffer2280", "rebuffer2281", "rebuffer2282", "rebuffer2313", "rebuffer2328",
  "rebuffer2329", "rebuffer2653", "rebuffer2655", "rebuffer2658", "rebuffer2794", "rebuffer2801", "rebuffer2802", "rebuffer2803",
  "rebuffer2804", "rebuffer3299", "rebuffer3305", "rebuffer3306", "rebuffer3307", "rebuffer3308", "rebuffer3318", "rebuffer3319",
  "rebuffer3320", "rebuffer3321", "rebuffer3322", "rebuffer932", "rebuffer933", "rebuffer934", "rebuffer935", "rebuffer936",
  "rebuffer940", "rebuffer943", "rebuffer944", "rebuffer945", "rebuffer949", "rebuffer966", "rebuffer967", "rebuffer968",
  "rebuffer970", "rebuffer971", "rebuffer972",
]
