include = ["signoff/ctp_quad.limits.toml", "signoff/ctp_quad.sources.toml", "signoff/ctp_quad.common.toml"]
design = "designs/release-1.3/ctp_quad.json"

# Release 1.3: the alignment change made as a functional ECO on release 1.2's signed-off partition.
# The synthesis of 'variant' is the 1.3 RTL's, and 'final' is the layout after the change and its
# timing rounds.
[vars]
variant = "r1_3_synth"
final = "r1_3"

[files]
synth = "build/ctp_quad/results/ihp-sg13g2/ctp_quad/$variant/1_2_yosys.v"
odb = "build/ctp_quad/results/ihp-sg13g2/ctp_quad/$final/6_final.odb"
gds = "build/ctp_quad/results/ihp-sg13g2/ctp_quad/$final/6_final.gds"

# The request queue keeps only the low seven bits of the window's end, since a window spans at most
# 127 bins; the port keeps its 16 bits and its pins.
[[allow]]
what = "unread_input"
names = ["rdo_req_end[7]", "rdo_req_end[8]", "rdo_req_end[9]", "rdo_req_end[10]", "rdo_req_end[11]", "rdo_req_end[12]", "rdo_req_end[13]", "rdo_req_end[14]", "rdo_req_end[15]"]
reason = "the request queue keeps the low seven bits of the window's end and takes the span from them and the start's low bits (a window spans at most 127 bins, the interface, Partition ports), so the end's upper bits are not read"

# The start cells that the change removed or moved are listed by 'make ctp_quad-r1_3-frozen' from the
# final database, which rewrites everything below the next line.
# FROZEN TABLE
# Written by scripts/frozen_except.tcl from build/ctp_quad/results/ihp-sg13g2/ctp_quad/r1_2/6_final.odb and build/ctp_quad/results/ihp-sg13g2/ctp_quad/r1_3/6_final.odb.
[frozen]
start = "build/ctp_quad/results/ihp-sg13g2/ctp_quad/r1_2/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_26750_", "_26752_", "_26754_", "_26755_", "_26756_", "_26757_", "_26758_", "_26759_", "_26760_", "_26761_", "_26762_", "_26763_", "_26764_", "_26765_", "_26766_", "_26768_", "_26769_", "_26770_", "_26771_", "_26772_", "_26773_", "_26774_", "_26775_", "_26776_", "_26777_", "_26778_", "_26779_", "_26780_", "_26781_", "_26782_", "_26783_", "_26784_", "_26785_", "_26786_", "_26787_", "_26788_", "_26789_", "_26790_", "_26791_", "_26792_", "_26793_", "_26794_", "_26795_", "_26796_", "_26797_", "_26798_", "_26799_", "_26800_", "_26801_", "_26802_", "_26804_", "_26805_", "_26806_", "_26807_", "_26808_", "_26809_", "_26810_", "_26811_", "_26812_", "_26813_", "_26814_", "_26815_", "_26816_", "_26817_", "_26818_", "_26819_", "_26820_", "_26821_", "_26822_", "_26823_", "_26824_", "_26825_", "_26826_", "_26829_", "_26830_", "_26831_", "_26832_", "_26833_", "_26834_", "_26835_", "_26836_", "_26837_", "_26838_", "_26839_", "_26840_", "_26841_", "_26842_", "_26843_", "_26844_", "_26845_", "_26846_", "_26847_", "_26848_", "_26849_", "_26850_", "_26851_", "_26852_", "_26853_", "_26854_", "_26855_", "_26856_", "_26857_", "_26858_", "_26867_", "_26874_", "_26877_", "_26878_", "_26879_", "_26880_", "_26881_", "_26882_", "_26883_", "_26890_", "_26892_", "_26893_", "_26896_", "_26901_", "_26904_", "_26907_", "_26908_", "_26909_", "_26911_", "_26912_", "_26913_", "_26914_", "_26915_", "_26916_", "_26918_", "_26919_", "_26920_", "_26921_", "_26922_", "_26923_", "_26930_", "_26931_", "_26932_", "_26935_", "_26936_", "_26937_", "_26938_", "_26939_", "_26940_", "_26941_", "_26942_", "_26943_", "_26944_", "_26945_", "_26946_", "_26947_", "_26948_", "_26949_", "_26950_", "_26952_", "_26953_", "_26954_", "_26955_", "_26956_", "_26957_", "_26960_", "_26961_", "_26962_", "_26963_", "_26964_", "_26965_", "_26966_", "_26967_", "_26968_", "_26969_", "_26970_", "_26971_", "_26974_", "_27136_", "_27137_", "_27138_", "_27139_", "_27140_", "_27141_", "_27142_", "_27143_", "_27144_", "_27145_", "_27146_", "_27147_", "_27148_", "_27149_", "_27150_", "_27151_", "_27152_", "_27153_", "_27154_", "_27155_", "_27156_", "_27157_", "_27158_", "_27159_", "_27160_", "_27161_", "_27162_", "_27163_", "_27164_", "_27165_", "_27166_", "_27167_", "_27168_", "_27169_", "_27170_", "_27171_", "_27172_", "_27173_", "_27174_", "_27175_", "_27176_", "_27177_", "_27178_", "_27179_", "_27180_", "_27181_", "_27182_", "_27183_", "_27184_", "_27185_", "_27186_", "_27187_", "_27188_", "_27189_", "_27190_", "_27191_", "_27192_", "_27193_", "_27194_", "_27195_", "_27196_", "_27197_", "_27199_", "_27200_", "_27201_", "_27202_", "_27203_", "_27204_", "_27205_", "_27208_", "_27209_", "_27210_", "_27211_", "_27212_", "_27213_", "_27214_", "_27215_", "_27216_", "_27217_", "_27218_", "_27219_", "_27220_", "_27221_", "_27222_", "_27223_", "_27224_", "_27225_", "_27226_", "_27227_", "_27228_", "_27229_", "_27230_", "_27231_", "_27232_", "_27233_", "_27234_", "_27235_", "_27236_", "_27237_", "_27279_", "_27282_", "_27288_", "_27291_", "_27294_", "_27297_", "_27298_", "_27299_", "_27301_", "_27302_", "_27303_", "_27310_", "_27311_", "_27312_", "_27313_", "_27315_", "_27318_", "_27319_", "_27320_", "_27321_", "_27322_", "_27323_", "_27324_", "_27325_", "_27326_", "_27327_", "_27328_", "_27329_", "_27330_", "_27332_", "_27333_", "_27334_", "_27336_", "_27337_", "_27338_", "_27339_", "_27340_", "_27341_", "_27342_", "_27343_", "_27347_", "_27349_", "_27350_", "_27351_", "_27352_", "_27353_", "_27354_", "_27355_", "_27356_", "_27358_", "_27360_", "_27361_", "_27363_", "_27364_", "_27365_", "_27366_", "_27367_", "_27368_", "_27370_", "_27371_", "_27375_", "_27376_", "_27377_", "_27378_", "_27381_", "_27390_", "_27392_", "_27393_", "_27394_", "_27395_", "_27396_", "_27399_", "_27401_", "_27407_", "_27408_", "_27409_", "_27414_", "_27415_", "_27418_", "_27419_", "_27422_", "_27423_", "_27425_", "_27426_", "_27428_", "_27429_", "_27438_", "_27443_", "_27447_", "_27448_", "_27451_", "_27452_", "_27453_", "_27454_", "_27455_", "_27456_", "_27457_", "_27458_", "_27459_", "_27460_", "_27461_", "_27462_", "_27463_", "_27466_", "_27467_", "_27468_", "_27469_", "_27470_", "_27471_", "_27472_", "_27473_", "_27474_", "_27475_", "_27476_", "_27477_", "_27478_", "_27479_", "_27481_", "_27482_", "_27483_", "_27484_", "_27485_", "_27486_", "_27487_", "_27490_", "_27491_", "_27492_", "_27493_", "_27494_", "_27496_", "_27497_", "_27498_", "_27499_", "_27500_", "_27502_", "_27503_", "_27504_", "_27505_", "_27506_", "_27507_", "_27508_", "_27509_", "_27510_", "_27511_", "_27512_", "_27513_", "_27515_", "_27516_", "_27517_", "_27518_", "_27519_", "_27520_", "_27521_", "_27522_", "_27524_", "_27525_", "_27526_", "_27527_", "_27528_", "_27529_", "_27530_", "_27531_", "_27532_", "_27533_", "_27534_", "_27536_", "_27537_", "_27538_", "_27540_", "_27541_", "_27542_", "_27543_", "_27545_", "_27546_", "_27547_", "_27548_", "_27549_", "_27550_", "_27551_", "_27552_", "_27553_", "_27555_", "_27556_", "_27557_", "_27558_", "_27559_", "_27560_", "_27561_", "_27562_", "_27563_", "_27564_", "_27565_", "_27566_", "_27567_", "_27569_", "_27570_", "_27571_", "_27572_", "_27573_", "_27574_", "_27576_", "_27577_", "_27578_", "_27579_", "_27580_", "_27581_", "_27582_", "_27583_", "_27584_", "_27585_", "_27586_", "_27587_", "_27588_", "_27589_", "_27590_", "_27591_", "_27592_", "_27593_", "_27594_", "_27596_", "_27597_", "_27598_", "_27599_", "_27600_", "_27601_", "_27602_", "_27603_", "_27604_", "_27605_", "_27606_", "_27607_", "_27608_", "_27609_", "_27610_", "_27611_", "_27612_", "_27613_", "_27614_", "_27615_", "_27753_", "_27754_", "_27755_", "_27757_", "_27758_", "_27759_", "_27760_", "_27761_", "_27762_", "_27764_", "_27766_", "_27767_", "_27768_", "_27769_", "_27770_", "_27771_", "_27772_", "_27773_", "_27774_", "_27775_", "_27776_", "_27777_", "_27778_", "_27779_", "_27780_", "_27781_", "_27782_", "_27783_", "_27784_", "_27785_", "_27786_", "_27787_", "_27788_", "_27789_", "_27790_", "_27791_", "_27792_", "_27793_", "_27794_", "_27795_", "_27796_", "_27797_", "_27798_", "_27799_", "_27800_", "_27801_", "_27802_", "_27803_", "_27804_", "_27805_", "_27806_", "_27807_", "_27808_", "_27809_", "_27810_", "_27811_", "_27812_", "_27813_", "_27814_", "_27815_", "_27816_", "_27817_", "_27818_", "_27819_", "_27820_", "_27821_", "_27822_", "_27823_", "_27824_", "_27825_", "_27826_", "_27827_", "_27828_", "_27829_", "_27830_", "_27831_", "_27832_", "_27833_", "_27834_", "_27835_", "_27836_", "_27837_", "_27838_", "_27839_", "_27840_", "_27841_", "_27842_", "_27843_", "_27844_", "_27845_", "_27846_", "_27847_", "_27848_", "_27849_", "_27850_", "_27851_", "_27852_", "_27853_", "_27854_", "_27855_", "_27856_", "_27857_", "_27858_", "_27859_", "_27860_", "_27861_", "_27862_", "_27863_", "_27864_", "_27865_", "_27866_", "_27867_", "_27868_", "_27869_", "_27870_", "_27871_", "_27872_", "_27873_", "_27874_", "_27875_", "_27876_", "_27877_", "_27878_", "_27879_", "_27880_", "_27881_", "_27882_", "_27883_", "_27884_", "_27885_", "_27886_", "_27887_", "_27888_", "_27889_", "_27890_", "_27891_", "_27892_", "_27893_", "_27894_", "_27895_", "_27896_", "_27897_", "_34349_", "_34350_", "_34351_", "_34352_", "_34353_", "_34354_", "_34355_", "_34356_", "_34357_", "_34358_", "_34359_", "_34360_", "_34361_", "_34362_", "_34363_", "_34364_", "_34365_", "_34366_", "_34367_", "_34368_", "_34369_", "_34370_", "_34371_", "_34372_", "_34373_", "fanout1137", "fanout1139", "fanout1140", "fanout1141", "fanout1142", "fanout1147", "fanout1148", "fanout1149", "fanout1150", "fanout1151", "fanout1152", "fanout1153", "fanout1155", "fanout1156", "fanout1158", "fanout1159", "fanout1160", "fanout1161", "fanout2640", "fanout2641", "fanout2642", "fanout2643", "fanout2644", "fanout2645", "fanout2647", "wire1128", "wire1129", "wire1130", "wire1131", "wire1132", "wire1133", "wire1134", "wire5633"]
reason = "The alignment change replaces the fan-in cones of the changed registers by those of the new netlist. The 709 cells listed first drove only the old cones, or the removed registers, and were removed; the 0 after them were resized by the timing rounds and legalized again."
