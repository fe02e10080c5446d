include = ["signoff/ctp_top.limits.toml", "signoff/ctp_top.sources.toml", "signoff/ctp_top.common.toml"]
design = "designs/release-1.1/ctp_top.json"
patience = 3

# The kit's extra rule decks are left out, as at release 1.0 (ctp_top-d4-signoff); the partition's
# own sign-off runs them on the partition's GDS.
[decks]
extra_rules = false

# Release 1.1: the readout change made as a functional ECO on release 1.0's routed top, with the
# partition's views and GDS of release 1.1. The synthesis of 'variant' is the new RTL's, and 'final'
# is the layout after the change and its timing ECO rounds.
[vars]
variant = "r1_1_synth"
final = "r1_1"
partition_variant = "r1_1"
views = "abstract_r1_1"

[files]
synth = "build/ctp_top/results/ihp-sg13g2/ctp_top/$variant/1_2_yosys.v"
odb = "build/ctp_top/results/ihp-sg13g2/ctp_top/$final/6_final.odb"
gds = "build/ctp_top/results/ihp-sg13g2/ctp_top/$final/6_final.gds"

# The start cells that the change removed or moved are listed by 'make ctp_top-r1_1-frozen' from the
# final database, which rewrites everything below the next line.
# FROZEN TABLE
# Written by scripts/frozen_except.tcl from build/ctp_top/results/ihp-sg13g2/ctp_top/eco/6_final.odb and build/ctp_top/results/ihp-sg13g2/ctp_top/r1_1/6_final.odb.
[frozen]
start = "build/ctp_top/results/ihp-sg13g2/ctp_top/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_11402_", "_11407_", "_11408_", "_11413_", "_11414_", "_11419_", "_11420_", "_11424_", "_11425_", "_11426_", "_11427_", "_11428_", "_11429_", "_11431_", "_11432_", "_11433_", "_11434_", "_11435_", "_11437_", "_11438_", "_11439_", "_11440_", "_11441_", "_11442_", "_11443_", "_11444_", "_11445_", "_11446_", "_11448_", "_11449_", "_11450_", "_11451_", "_11452_", "_11453_", "_11454_", "_11455_", "_11456_", "_11458_", "_11459_", "_11460_", "_11461_", "_11462_", "_11463_", "_11464_", "_11465_", "_11466_", "_11467_", "_11468_", "_11469_", "_11470_", "_11472_", "_11473_", "_11474_", "_11475_", "_11476_", "_11477_", "_11479_", "_11480_", "_11481_", "_11482_", "_11483_", "_11484_", "_11485_", "_11486_", "_11487_", "_11489_", "_11490_", "_11491_", "_11492_", "_11493_", "_11494_", "_11496_", "_11497_", "_11498_", "_11499_", "_11500_", "_11501_", "_11502_", "_11504_", "_11505_", "_11506_", "_11507_", "_11508_", "_11509_", "_11510_", "_11511_", "_11512_", "_11513_", "_11514_", "_11515_", "_11517_", "_11518_", "_11519_", "_11520_", "_11521_", "_11522_", "_11523_", "_11525_", "_11526_", "_11528_", "_11529_", "_11530_", "_11531_", "_11532_", "_11533_", "_11534_", "_11536_", "_11538_", "_11539_", "_11540_", "_11541_", "_11543_", "_11544_", "_11545_", "_11546_", "_11547_", "_11549_", "_11550_", "_11551_", "_11554_", "_11555_", "_11556_", "_11557_", "_11558_", "_11559_", "_11560_", "_11561_", "_11562_", "_11569_", "_11570_", "_11616_", "_11617_", "_11618_", "_11623_", "_11624_", "_11625_", "_11627_", "_11628_", "_11629_", "_11630_", "_11631_", "_11632_", "_11723_", "_11724_", "_11725_", "_11726_", "_11727_", "_11728_", "_11729_", "_11730_", "_11731_", "_11732_", "_11733_", "_11734_", "_11735_", "_11736_", "_11737_", "_11738_", "_11739_", "_11740_", "_11741_", "_11742_", "_11743_", "_11744_", "_11745_", "_11746_", "_11747_", "_11748_", "_11749_", "_11750_", "_11751_", "_11752_", "_11753_", "_11754_", "_11755_", "_11756_", "_11757_", "_11758_", "_11759_", "_11760_", "_11761_", "_11762_", "_11763_", "_11764_", "_11765_", "_11766_", "_11767_", "_11769_", "_11770_", "_11771_", "_11785_", "_11786_", "_11787_", "_11788_", "_11789_", "_11790_", "_11802_", "_11803_", "_11804_", "_11805_", "_11823_", "_11824_", "_11868_", "_11880_", "_11881_", "_11883_", "_11887_", "_11889_", "_11890_", "_11903_", "_11904_", "_11906_", "_11942_", "_11971_", "_11972_", "_14593_", "_14594_", "_14595_", "_14596_", "_14598_", "_14600_", "_14601_", "_14602_", "_14603_", "_14606_", "_14609_", "_14610_", "_14612_", "_14613_", "_14614_", "_14615_", "_14616_", "_14617_", "_14618_", "_14619_", "_14621_", "_14622_", "_14623_", "_14624_", "_14625_", "_14626_", "_14627_", "_14628_", "_14629_", "_14630_", "_14631_", "_14632_", "_14633_", "_14634_", "_14635_", "_14636_", "_14637_", "_14638_", "_14639_", "_14640_", "_14641_", "_14642_", "_14643_", "_14644_", "_14645_", "_14646_", "_14647_", "_14648_", "_14649_", "_14650_", "_14651_", "_14652_", "_14653_", "_14654_", "_14655_", "_14656_", "_14657_", "_14658_", "_14661_", "_14662_", "_14663_", "_14666_", "_14667_", "_14668_", "_14669_", "_14670_", "_14671_", "_14673_", "_14675_", "_14677_", "_14678_", "_14679_", "_14680_", "_14682_", "_14683_", "_14684_", "_14685_", "_14686_", "_14687_", "_14688_", "_14690_", "_14691_", "_14692_", "_14693_", "_14694_", "_14695_", "_14696_", "_14697_", "_14698_", "_14699_", "_14700_", "_14701_", "_14702_", "_14703_", "_14704_", "_14705_", "_14706_", "_14707_", "_14708_", "_14709_", "_14710_", "_14711_", "_14712_", "_14713_", "_14714_", "_14715_", "_14716_", "_14717_", "_14718_", "_14719_", "_14720_", "_14721_", "_14722_", "_14723_", "_14726_", "_14727_", "_14729_", "_14730_", "_14732_", "_14734_", "_14735_", "_14737_", "_14738_", "_14739_", "_14740_", "_14741_", "_14744_", "_14745_", "_14746_", "_14748_", "_14749_", "_14753_", "_14754_", "_14755_", "_14756_", "_14757_", "_14758_", "_14759_", "_14760_", "_14762_", "_14763_", "_14764_", "_14765_", "_14766_", "_14767_", "_14768_", "_14769_", "_14771_", "_14772_", "_14774_", "_14775_", "_14776_", "_14777_", "_14778_", "_14779_", "_14780_", "_14781_", "_14782_", "_14783_", "_14784_", "_14785_", "_14786_", "_14787_", "_14788_", "_14789_", "_14790_", "_14791_", "_14792_", "_14793_", "_14794_", "_14795_", "_14796_", "_14797_", "_14798_", "_14799_", "_14800_", "_14801_", "_14802_", "_14803_", "_14804_", "_14805_", "_14809_", "_14810_", "_14811_", "_14813_", "_14814_", "_14815_", "_14819_", "_14821_", "_14822_", "_14823_", "_14824_", "_14825_", "_14826_", "_14827_", "_14828_", "_14829_", "_14831_", "_14832_", "_14833_", "_14834_", "_14835_", "_14837_", "_14838_", "_14839_", "_14840_", "_14841_", "_14842_", "_14843_", "_14844_", "_14845_", "_14846_", "_14847_", "_14848_", "_14850_", "_14851_", "_14852_", "_14853_", "_14854_", "_14855_", "_14856_", "_14857_", "_14858_", "_14859_", "_14861_", "_14862_", "_14863_", "_14864_", "_14865_", "_14866_", "_14867_", "_14868_", "_14869_", "_14870_", "_14871_", "_14872_", "_14873_", "_14874_", "_14875_", "_14876_", "_14877_", "_14878_", "_14879_", "_14880_", "_14881_", "_15005_", "_15639_", "_15640_", "_15641_", "_15642_", "_15643_", "_15644_", "_15645_", "_15646_", "_17736_", "_17750_", "_17821_", "_17822_", "_17837_", "_17838_", "_17843_", "_17844_", "_17845_", "_17846_", "_17847_", "_17848_", "_17849_", "_18774_", "_20372_", "_20373_", "_20963_", "_20964_", "_20965_", "_20966_", "_20967_", "_20968_", "_20969_", "_20970_", "_20971_", "_20972_", "_20973_", "_20974_", "_20975_", "_20976_", "_20977_", "_20978_", "_20979_", "_20980_", "_20981_", "_20982_", "_20984_", "_20985_", "_20986_", "_20987_", "_20988_", "_20989_", "_20990_", "_20997_", "_20998_", "_20999_", "_21000_", "_21001_", "_21002_", "_21017_", "_21018_", "_21019_", "_21020_", "_21039_", "_21040_", "_21151_", "_21314_", "_21800_", "_22286_", "_22772_", "clkbuf_0__09402_", "clkbuf_1_0__f__09402_", "clkbuf_1_1__f__09402_", "clkbuf_leaf_184_clk", "fanout3810", "fanout3811", "fanout3815", "fanout3816", "fanout3819", "fanout3820", "fanout4498", "fanout4499", "fanout4500", "fanout4501", "fanout4527", "fanout6874", "fanout6875", "fanout6876", "fanout6877", "fanout6878", "fanout6879", "fanout6880", "fanout6881", "fanout6882", "fanout6883", "fanout6885", "fanout6886", "fanout6887", "fanout6888", "fanout6889", "fanout7292", "fanout7293", "fanout7294", "fanout7295", "fanout7296", "fanout9045", "fanout9046", "fanout9047", "fanout9048", "g_quadrant[0].u_slice.u_buffer.trailer_written$_DFF_PN0_", "g_quadrant[1].u_slice.u_buffer.trailer_written$_DFF_PN0_", "g_quadrant[2].u_slice.u_buffer.trailer_written$_DFF_PN0_", "g_quadrant[3].u_slice.u_buffer.trailer_written$_DFF_PN0_", "hold10155", "hold10156", "hold10159", "hold10160", "hold10177", "hold10178", "hold11566", "load_slew6884", "load_slew7297", "rebuffer10506", "u_timebase.loaded$_SDFFE_PN0P__1763", "u_timebase.state[0]$_SDFFE_PN0P__1780", "u_trigger_queue.entry_overdue[0]$_DFF_PN0_", "u_trigger_queue.entry_overdue[10]$_DFF_PN0_", "u_trigger_queue.entry_overdue[11]$_DFF_PN0_", "u_trigger_queue.entry_overdue[12]$_DFF_PN0_", "u_trigger_queue.entry_overdue[13]$_DFF_PN0_", "u_trigger_queue.entry_overdue[14]$_DFF_PN0_", "u_trigger_queue.entry_overdue[15]$_DFF_PN0_", "u_trigger_queue.entry_overdue[16]$_DFF_PN0_", "u_trigger_queue.entry_overdue[17]$_DFF_PN0_", "u_trigger_queue.entry_overdue[18]$_DFF_PN0_", "u_trigger_queue.entry_overdue[19]$_DFF_PN0_", "u_trigger_queue.entry_overdue[1]$_DFF_PN0_", "u_trigger_queue.entry_overdue[20]$_DFF_PN0_", "u_trigger_queue.entry_overdue[21]$_DFF_PN0_", "u_trigger_queue.entry_overdue[22]$_DFF_PN0_", "u_trigger_queue.entry_overdue[23]$_DFF_PN0_", "u_trigger_queue.entry_overdue[24]$_DFF_PN0_", "u_trigger_queue.entry_overdue[25]$_DFF_PN0_", "u_trigger_queue.entry_overdue[26]$_DFF_PN0_", "u_trigger_queue.entry_overdue[27]$_DFF_PN0_", "u_trigger_queue.entry_overdue[28]$_DFF_PN0_", "u_trigger_queue.entry_overdue[29]$_DFF_PN0_", "u_trigger_queue.entry_overdue[2]$_DFF_PN0_", "u_trigger_queue.entry_overdue[30]$_DFF_PN0_", "u_trigger_queue.entry_overdue[31]$_DFF_PN0_", "u_trigger_queue.entry_overdue[32]$_DFF_PN0_", "u_trigger_queue.entry_overdue[33]$_DFF_PN0_", "u_trigger_queue.entry_overdue[34]$_DFF_PN0_", "u_trigger_queue.entry_overdue[35]$_DFF_PN0_", "u_trigger_queue.entry_overdue[36]$_DFF_PN0_", "u_trigger_queue.entry_overdue[37]$_DFF_PN0_", "u_trigger_queue.entry_overdue[38]$_DFF_PN0_", "u_trigger_queue.entry_overdue[39]$_DFF_PN0_", "u_trigger_queue.entry_overdue[3]$_DFF_PN0_", "u_trigger_queue.entry_overdue[40]$_DFF_PN0_", "u_trigger_queue.entry_overdue[41]$_DFF_PN0_", "u_trigger_queue.entry_overdue[42]$_DFF_PN0_", "u_trigger_queue.entry_overdue[43]$_DFF_PN0_", "u_trigger_queue.entry_overdue[44]$_DFF_PN0_", "u_trigger_queue.entry_overdue[45]$_DFF_PN0_", "u_trigger_queue.entry_overdue[46]$_DFF_PN0_", "u_trigger_queue.entry_overdue[47]$_DFF_PN0_", "u_trigger_queue.entry_overdue[48]$_DFF_PN0_", "u_trigger_queue.entry_overdue[49]$_DFF_PN0_", "u_trigger_queue.entry_overdue[4]$_DFF_PN0_", "u_trigger_queue.entry_overdue[50]$_DFF_PN0_", "u_trigger_queue.entry_overdue[51]$_DFF_PN0_", "u_trigger_queue.entry_overdue[5]$_DFF_PN0_", "u_trigger_queue.entry_overdue[6]$_DFF_PN0_", "u_trigger_queue.entry_overdue[7]$_DFF_PN0_", "u_trigger_queue.entry_overdue[8]$_DFF_PN0_", "u_trigger_queue.entry_overdue[9]$_DFF_PN0_", "u_trigger_queue.entry_stale[0]$_DFFE_PN0P_", "u_trigger_queue.entry_stale[1]$_DFFE_PN0P_", "u_trigger_queue.entry_stale[2]$_DFFE_PN0P_", "u_trigger_queue.entry_stale[3]$_DFFE_PN0P_", "u_trigger_queue.fragment_done[0]$_DFFE_PN0P_", "u_trigger_queue.fragment_done[1]$_DFFE_PN0P_", "u_trigger_queue.fragment_done[2]$_DFFE_PN0P_", "u_trigger_queue.fragment_done[3]$_DFFE_PN0P_", "u_trigger_queue.head_stale$_DFF_PN0_", "u_trigger_queue.outstanding$_DFF_PN0_", "wire12220", "wire6776", "wire6777", "wire6778", "wire6779", "wire6780", "wire6781", "wire9448", "fanout7310", "u_register_file.g_threshold[47].u_threshold.q[0]$_DFF_P_"]
reason = "The readout change replaces the fan-in cones of the changed registers by those of the new netlist. The 654 cells listed first drove only the old cones, or the removed registers, and were removed; the 2 after them were resized by the timing rounds and legalized again."
