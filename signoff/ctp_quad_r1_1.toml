include = ["signoff/ctp_quad.limits.toml", "signoff/ctp_quad.sources.toml", "signoff/ctp_quad.common.toml"]
design = "designs/release-1.1/ctp_quad.json"

# Release 1.1: the readout change made as a functional ECO on release 1.0's routed partition. The
# synthesis of 'variant' is the new RTL's, and 'final' is the layout after the change and its timing
# ECO rounds.
[vars]
variant = "r1_1_synth"
final = "r1_1"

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

# The start cells that the change removed or moved are listed by 'make ctp_quad-r1_1-frozen' from the
# final database, which rewrites everything below the next line.
# FROZEN TABLE
# Written by scripts/frozen_except.tcl from build/ctp_quad/results/ihp-sg13g2/ctp_quad/eco/6_final.odb and build/ctp_quad/results/ihp-sg13g2/ctp_quad/r1_1/6_final.odb.
[frozen]
start = "build/ctp_quad/results/ihp-sg13g2/ctp_quad/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_19337_", "_19339_", "_19340_", "_19342_", "_19346_", "_19348_", "_19349_", "_19351_", "_19352_", "_19353_", "_19354_", "_19355_", "_19356_", "_19357_", "_19359_", "_19361_", "_19363_", "_19365_", "_19366_", "_19367_", "_19368_", "_19369_", "_19370_", "_19371_", "_19373_", "_19374_", "_19375_", "_19376_", "_19377_", "_19378_", "_19379_", "_19380_", "_19382_", "_19383_", "_19384_", "_19386_", "_19387_", "_19388_", "_19389_", "_19390_", "_19391_", "_19393_", "_19395_", "_19396_", "_19397_", "_19398_", "_19399_", "_19400_", "_19401_", "_19403_", "_19404_", "_19405_", "_19406_", "_19407_", "_19408_", "_19409_", "_19410_", "_19411_", "_19412_", "_19413_", "_19414_", "_19415_", "_19416_", "_19453_", "_19454_", "_19455_", "_19456_", "_19457_", "_19458_", "_19459_", "_19460_", "_19503_", "_19504_", "_19505_", "_19506_", "_19507_", "_19508_", "_19509_", "_19510_", "_19511_", "_19512_", "_19513_", "_19514_", "_19515_", "_19516_", "_19517_", "_19518_", "_19519_", "_19527_", "_19528_", "_19529_", "_19530_", "_19531_", "_19532_", "_19533_", "_19534_", "_28446_", "_28448_", "_28460_", "_28461_", "_28462_", "_28463_", "_28464_", "_28465_", "_28468_", "_28472_", "_28473_", "_28474_", "_28475_", "_28477_", "_28478_", "_28480_", "_28482_", "_28483_", "_28484_", "_28485_", "_28486_", "_28487_", "_28490_", "_28491_", "_28492_", "_28494_", "_28495_", "_28496_", "_28498_", "_28499_", "_28500_", "_28501_", "_28502_", "_28503_", "_28504_", "_28505_", "_28506_", "_28508_", "_28509_", "_28510_", "_28511_", "_28513_", "_28514_", "_28515_", "_28516_", "_28517_", "_28518_", "_28519_", "_28520_", "_28521_", "_28522_", "_28523_", "_28524_", "_28525_", "_28526_", "_28527_", "_28528_", "_28529_", "_28530_", "_28531_", "_28532_", "_28534_", "_28535_", "_28537_", "_28538_", "_28539_", "_28540_", "_28541_", "_28542_", "_28552_", "_28553_", "_28554_", "_28555_", "_28556_", "_28557_", "_28558_", "_28559_", "_28560_", "_28561_", "_28562_", "_28563_", "_28564_", "_28565_", "_28566_", "_28567_", "_28568_", "_28569_", "_28570_", "_28571_", "_28572_", "_28573_", "_28574_", "_28575_", "_28576_", "_28577_", "_28578_", "_28579_", "_28580_", "_28674_", "_28676_", "_28678_", "_28679_", "_28680_", "_28681_", "_28683_", "_28684_", "_28685_", "_28686_", "_28687_", "_28688_", "_28689_", "_28690_", "_28691_", "_28692_", "_28693_", "_28694_", "_28695_", "_28696_", "_28697_", "_28699_", "_28700_", "_28701_", "_28702_", "_28703_", "_28704_", "_28705_", "_28706_", "_28707_", "_28708_", "_28709_", "_28710_", "_28711_", "_28712_", "_28713_", "_28714_", "_28715_", "_28716_", "_28717_", "_28718_", "_28719_", "_28720_", "_28721_", "_28722_", "_28723_", "_28724_", "_28725_", "_28726_", "_28727_", "_28728_", "_28729_", "_28730_", "_28731_", "_28894_", "_28895_", "_28896_", "_28897_", "_28898_", "_28899_", "_28900_", "_28901_", "_28902_", "_28903_", "_28904_", "_28905_", "_28906_", "_28907_", "_28908_", "_29294_", "_29295_", "_29296_", "_29297_", "_29298_", "_29299_", "_29300_", "_33848_", "_33849_", "_35054_", "_35055_", "_35056_", "_35057_", "_35058_", "_35059_", "_35060_", "_35061_", "_35062_", "_35063_", "_35064_", "_35065_", "_35066_", "_35067_", "_35069_", "_35070_", "_35071_", "_35072_", "_35201_", "_35202_", "_35203_", "_35204_", "_35205_", "_35206_", "_35207_", "_35208_", "_35209_", "_35211_", "_35212_", "_35213_", "_35214_", "_35215_", "_35216_", "_35217_", "_35219_", "_35220_", "_35221_", "_35223_", "_35224_", "_35225_", "_35226_", "_35227_", "_35229_", "_35230_", "_35231_", "_35232_", "_35233_", "_35235_", "_35236_", "_35237_", "_35239_", "_35240_", "_35241_", "_35242_", "_35243_", "_35244_", "_35245_", "_35247_", "_35248_", "_35249_", "_35250_", "_35251_", "_35252_", "_35253_", "_35254_", "_35255_", "_35256_", "_35257_", "_35258_", "_35259_", "_35260_", "_35261_", "_35262_", "_35264_", "_35265_", "_35266_", "_35269_", "_35270_", "_35271_", "_35272_", "_35273_", "_35274_", "_35275_", "_35276_", "_35277_", "_35278_", "_35279_", "_35281_", "_35283_", "_35284_", "_35285_", "_35286_", "_35287_", "_35288_", "_35289_", "_35290_", "_35291_", "_35292_", "_35293_", "_35294_", "_35295_", "_35296_", "_35297_", "_35298_", "_35299_", "_35300_", "_35301_", "_35303_", "_35304_", "_35305_", "_35307_", "_35308_", "_35310_", "_35311_", "_35312_", "_35313_", "_35314_", "_35315_", "_35316_", "_35317_", "_35318_", "_35319_", "_35321_", "_35322_", "_35323_", "_35324_", "_35325_", "_35326_", "_35327_", "_35328_", "_35329_", "_35331_", "_35332_", "_35333_", "_35334_", "_35335_", "_35336_", "_35338_", "_35340_", "_35341_", "_35342_", "_35343_", "_35344_", "_35345_", "_35346_", "_35347_", "_35348_", "_35349_", "_35350_", "_35351_", "_35352_", "_35353_", "_35354_", "_35355_", "_35356_", "_35358_", "_35360_", "_35362_", "_35364_", "_35365_", "_35366_", "_35367_", "_35368_", "_35370_", "_35371_", "_35372_", "_35373_", "_35374_", "_35375_", "_35376_", "_35377_", "_35378_", "_35379_", "_35380_", "_35381_", "_35382_", "_35383_", "_35384_", "_35385_", "_35386_", "_35387_", "_35388_", "_35389_", "_35390_", "_35391_", "_35392_", "_35393_", "_35394_", "_35395_", "_35396_", "_35397_", "_35398_", "_35399_", "_35400_", "_35401_", "_35402_", "_35403_", "_35404_", "_35405_", "_35406_", "_35407_", "_35408_", "_35409_", "_35410_", "_35411_", "_35412_", "_35413_", "_35414_", "_35415_", "_35416_", "_35417_", "_35418_", "_35419_", "_35420_", "_35421_", "_35422_", "_35423_", "_35424_", "_35425_", "_35426_", "_35427_", "_35428_", "_35429_", "_35430_", "_35431_", "_35432_", "_35433_", "_35434_", "_35435_", "_35436_", "_35437_", "_35438_", "_35439_", "_35440_", "_35441_", "_35442_", "_35443_", "_35444_", "_35445_", "_35446_", "_35447_", "_35448_", "_35449_", "_35450_", "_35451_", "_35452_", "_35453_", "_35454_", "_35455_", "_35456_", "_35457_", "_35458_", "_35459_", "_35460_", "_35461_", "_35462_", "_35463_", "_35464_", "_35465_", "_35466_", "_35467_", "_35468_", "_35469_", "_35470_", "_35472_", "_35473_", "_35474_", "_35475_", "_35476_", "_35477_", "_35478_", "_35479_", "_35480_", "_35481_", "_35482_", "_35483_", "_35484_", "_35485_", "_35486_", "_35487_", "_35488_", "_35489_", "_35490_", "_35491_", "_35492_", "_35493_", "_35494_", "_35495_", "_35496_", "_35497_", "_35498_", "_35499_", "_35500_", "_35501_", "_35502_", "_35503_", "_35505_", "_35506_", "_35507_", "_35537_", "_35548_", "_35549_", "_35550_", "_35551_", "_35552_", "_35553_", "_35554_", "_35555_", "_35556_", "_35557_", "_35558_", "_35559_", "_35560_", "_35561_", "_35562_", "_35563_", "_35564_", "_35565_", "_35566_", "_35567_", "_35568_", "_35569_", "_35570_", "_35571_", "_35572_", "_35573_", "_35577_", "_35578_", "_35579_", "_35596_", "clkbuf_0__16996_", "clkbuf_0__16997_", "clkbuf_0__16998_", "clkbuf_0__17015_", "clkbuf_1_0__f__16998_", "clkbuf_1_0__f__17015_", "clkbuf_1_1__f__16998_", "clkbuf_1_1__f__17015_", "clkbuf_2_0__f__16996_", "clkbuf_2_1__f__16996_", "clkbuf_2_2__f__16996_", "clkbuf_2_3__f__16996_", "clkbuf_3_0__f__16997_", "clkbuf_3_1__f__16997_", "clkbuf_3_2__f__16997_", "clkbuf_3_3__f__16997_", "clkbuf_3_4__f__16997_", "clkbuf_3_5__f__16997_", "clkbuf_3_6__f__16997_", "clkbuf_3_7__f__16997_", "clkbuf_leaf_519_clk_regs", "clkbuf_leaf_520_clk_regs", "clkbuf_leaf_521_clk_regs", "clkload101", "clkload313", "clkload332", "clkload333", "clkload334", "clkload335", "clkload336", "clkload337", "clkload338", "clkload339", "fanout1166", "fanout1173", "fanout1178", "fanout1240", "fanout1241", "fanout1242", "fanout1243", "fanout1244", "fanout1245", "fanout1246", "fanout1247", "fanout1248", "fanout1317", "fanout2219", "fanout2220", "fanout2221", "fanout2222", "fanout2599", "fanout3563", "fanout5649", "hold4367", "hold4368", "hold4377", "hold4378", "hold4385", "hold4386", "hold4399", "hold4400", "hold4411", "hold4412", "hold4415", "hold4416", "hold4423", "hold4424", "hold4429", "hold4430", "hold4437", "hold4438", "hold5471", "input871", "input872", "input873", "input874", "input875", "input876", "input883", "input884", "input885", "rebuffer5507", "rebuffer5508", "rebuffer5509", "rebuffer5510", "rebuffer5511", "rebuffer5512", "rebuffer5513", "u_readout_scan.request$_DFF_PN0_", "u_readout_scan.request_end[0]$_DFF_PN0_", "u_readout_scan.request_end[10]$_DFF_PN0_", "u_readout_scan.request_end[11]$_DFF_PN0_", "u_readout_scan.request_end[12]$_DFF_PN0_", "u_readout_scan.request_end[13]$_DFF_PN0_", "u_readout_scan.request_end[14]$_DFF_PN0_", "u_readout_scan.request_end[15]$_DFF_PN0_", "u_readout_scan.request_end[1]$_DFF_PN0_", "u_readout_scan.request_end[2]$_DFF_PN0_", "u_readout_scan.request_end[3]$_DFF_PN0_", "u_readout_scan.request_end[4]$_DFF_PN0_", "u_readout_scan.request_end[5]$_DFF_PN0_", "u_readout_scan.request_end[6]$_DFF_PN0_", "u_readout_scan.request_end[7]$_DFF_PN0_", "u_readout_scan.request_end[8]$_DFF_PN0_", "u_readout_scan.request_end[9]$_DFF_PN0_", "u_readout_scan.request_start[0]$_DFF_PN0_", "u_readout_scan.request_start[10]$_DFF_PN0_", "u_readout_scan.request_start[11]$_DFF_PN0_", "u_readout_scan.request_start[12]$_DFF_PN0_", "u_readout_scan.request_start[13]$_DFF_PN0_", "u_readout_scan.request_start[14]$_DFF_PN0_", "u_readout_scan.request_start[15]$_DFF_PN0_", "u_readout_scan.request_start[1]$_DFF_PN0_", "u_readout_scan.request_start[2]$_DFF_PN0_", "u_readout_scan.request_start[3]$_DFF_PN0_", "u_readout_scan.request_start[4]$_DFF_PN0_", "u_readout_scan.request_start[5]$_DFF_PN0_", "u_readout_scan.request_start[6]$_DFF_PN0_", "u_readout_scan.request_start[7]$_DFF_PN0_", "u_readout_scan.request_start[8]$_DFF_PN0_", "u_readout_scan.request_start[9]$_DFF_PN0_", "u_readout_scan.window_span[10]$_DFFE_PN0P_", "u_readout_scan.window_span[11]$_DFFE_PN0P_", "u_readout_scan.window_span[12]$_DFFE_PN0P_", "u_readout_scan.window_span[13]$_DFFE_PN0P_", "u_readout_scan.window_span[14]$_DFFE_PN0P_", "u_readout_scan.window_span[15]$_DFFE_PN0P_", "u_readout_scan.window_span[7]$_DFFE_PN0P_", "u_readout_scan.window_span[8]$_DFFE_PN0P_", "u_readout_scan.window_span[9]$_DFFE_PN0P_", "wire5643", "_28582_", "_28583_", "_28594_", "_35099_", "fanout1862", "fanout2612", "fanout3729", "fanout3776", "fanout4028"]
reason = "The readout change replaces the fan-in cones of the changed registers by those of the new netlist. The 733 cells listed first drove only the old cones, or the removed registers, and were removed; the 9 after them were resized by the timing rounds and legalized again."
