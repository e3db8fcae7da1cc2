# Cells that ECO 1 removes or moves and flops that it adds, written by flow/eco_frozen.py
# from build/impl/fpi_top/final/layout.def and build/impl/fpi_top_eco1/final/layout.def: 404 removed, 2296 moved, 33 flops added
[frozen]
except = [
  "_059792_",
  "_087321_",
  "_087322_",
  "_087323_",
  "_087324_",
  "_087326_",
  "_087327_",
  "_087328_",
  "_087329_",
  "_087331_",
  "_087332_",
  "_087333_",
  "_087334_",
  "_087336_",
  "_087337_",
  "_087338_",
  "_087339_",
  "_087341_",
  "_087342_",
  "_087343_",
  "_087344_",
  "_087346_",
  "_087347_",
  "_087348_",
  "_087349_",
  "_087351_",
  "_087352_",
  "_087353_",
  "_087354_",
  "_087356_",
  "_087357_",
  "_087358_",
  "_087359_",
  "_087361_",
  "_087362_",
  "_087363_",
  "_087364_",
  "_087366_",
  "_087367_",
  "_087368_",
  "_087369_",
  "_087371_",
  "_087372_",
  "_087373_",
  "_087374_",
  "_087376_",
  "_087377_",
  "_087378_",
  "_087379_",
  "_087381_",
  "_087382_",
  "_087383_",
  "_087384_",
  "_087386_",
  "_087387_",
  "_087388_",
  "_087389_",
  "_087391_",
  "_087392_",
  "_087393_",
  "_087394_",
  "_087396_",
  "_087397_",
  "_087398_",
  "_087399_",
  "_087453_",
  "_087454_",
  "_087455_",
  "_087467_",
  "_087469_",
  "_087470_",
  "_087471_",
  "_087472_",
  "_087473_",
  "_087474_",
  "_087475_",
  "_087476_",
  "_087477_",
  "_087478_",
  "_087479_",
  "_087480_",
  "_087481_",
  "_087482_",
  "_087483_",
  "_087486_",
  "_087487_",
  "_087488_",
  "_087489_",
  "_087490_",
  "_087491_",
  "_087492_",
  "_087767_",
  "_087768_",
  "_087769_",
  "_087770_",
  "_087771_",
  "_087773_",
  "_087774_",
  "_087775_",
  "_087776_",
  "_087777_",
  "_087778_",
  "_087780_",
  "_087781_",
  "_087782_",
  "_087783_",
  "_087787_",
  "_087788_",
  "_087789_",
  "_087790_",
  "_087791_",
  "_087792_",
  "_087793_",
  "_087794_",
  "_087795_",
  "_087796_",
  "_087797_",
  "_087798_",
  "_087799_",
  "_087800_",
  "_087801_",
  "_087802_",
  "_087803_",
  "_087804_",
  "_087805_",
  "_087806_",
  "_087807_",
  "_087808_",
  "_087809_",
  "_087810_",
  "_087811_",
  "_087813_",
  "_087814_",
  "_087815_",
  "_087816_",
  "_087817_",
  "_087818_",
  "_087819_",
  "_087820_",
  "_087821_",
  "_087822_",
  "_087823_",
  "_087824_",
  "_087825_",
  "_089652_",
  "_089654_",
  "_089655_",
  "_089656_",
  "_089657_",
  "_089659_",
  "_089660_",
  "_089661_",
  "_089662_",
  "_089663_",
  "_089664_",
  "_089665_",
  "_089666_",
  "_089667_",
  "_089668_",
  "_089669_",
  "_089670_",
  "_089671_",
  "_089672_",
  "_089673_",
  "_089719_",
  "_089722_",
  "_089724_",
  "_089727_",
  "_089729_",
  "_089731_",
  "_089733_",
  "_089735_",
  "_089759_",
  "_089761_",
  "_089763_",
  "_089765_",
  "_089767_",
  "_089769_",
  "_089771_",
  "_089773_",
  "hold22766",
  "hold23755",
  "hold23776",
  "hold23821",
  "hold24025",
  "hold24709",
  "hold24744",
  "hold24774",
  "hold24783",
  "hold24791",
  "hold24861",
  "hold25193",
  "hold25266",
  "load_slew18908",
  "load_slew19058",
  "load_slew19251",
  "load_slew19321",
  "load_slew19349",
  "load_slew22929",
  "load_slew22983",
  "load_slew23005",
  "load_slew23010",
  "load_slew23024",
  "load_slew23038",
  "load_slew23055",
  "load_slew25998",
  "rebuffer10133",
  "rebuffer10270",
  "rebuffer10276",
  "rebuffer10299",
  "rebuffer104",
  "rebuffer10514",
  "rebuffer10611",
  "rebuffer1093",
  "rebuffer11297",
  "rebuffer11298",
  "rebuffer11314",
  "rebuffer12641",
  "rebuffer12782",
  "rebuffer12783",
  "rebuffer12869",
  "rebuffer12959",
  "rebuffer13026",
  "rebuffer13061",
  "rebuffer13062",
  "rebuffer13063",
  "rebuffer13064",
  "rebuffer13647",
  "rebuffer14515",
  "rebuffer14519",
  "rebuffer14556",
  "rebuffer14568",
  "rebuffer14569",
  "rebuffer15699",
  "rebuffer15770",
  "rebuffer15846",
  "rebuffer15873",
  "rebuffer16025",
  "rebuffer16392",
  "rebuffer16661",
  "rebuffer17110",
  "rebuffer17858",
  "rebuffer17860",
  "rebuffer17861",
  "rebuffer17973",
  "rebuffer17974",
  "rebuffer18105",
  "rebuffer18108",
  "rebuffer18109",
  "rebuffer18189",
  "rebuffer18190",
  "rebuffer18206",
  "rebuffer18617",
  "rebuffer18882",
  "rebuffer19530",
  "rebuffer19696",
  "rebuffer19708",
  "rebuffer19713",
  "rebuffer19714",
  "rebuffer19728",
  "rebuffer19747",
  "rebuffer19750",
  "rebuffer19808",
  "rebuffer20290",
  "rebuffer20296",
  "rebuffer20302",
  "rebuffer21012",
  "rebuffer21015",
  "rebuffer21016",
  "rebuffer21019",
  "rebuffer21020",
  "rebuffer21070",
  "rebuffer21139",
  "rebuffer21143",
  "rebuffer21147",
  "rebuffer21152",
  "rebuffer21153",
  "rebuffer21158",
  "rebuffer21160",
  "rebuffer21232",
  "rebuffer21235",
  "rebuffer21275",
  "rebuffer21276",
  "rebuffer21279",
  "rebuffer21282",
  "rebuffer21285",
  "rebuffer21292",
  "rebuffer21294",
  "rebuffer21295",
  "rebuffer21300",
  "rebuffer21371",
  "rebuffer21373",
  "rebuffer21386",
  "rebuffer21392",
  "rebuffer21393",
  "rebuffer21394",
  "rebuffer21396",
  "rebuffer21398",
  "rebuffer21401",
  "rebuffer21404",
  "rebuffer21411",
  "rebuffer21412",
  "rebuffer21426",
  "rebuffer21427",
  "rebuffer21436",
  "rebuffer21437",
  "rebuffer21438",
  "rebuffer21439",
  "rebuffer21440",
  "rebuffer21441",
  "rebuffer21446",
  "rebuffer21493",
  "rebuffer21499",
  "rebuffer21500",
  "rebuffer21503",
  "rebuffer21509",
  "rebuffer21512",
  "rebuffer21513",
  "rebuffer21514",
  "rebuffer21515",
  "rebuffer21523",
  "rebuffer21524",
  "rebuffer21525",
  "rebuffer21526",
  "rebuffer21529",
  "rebuffer21532",
  "rebuffer21560",
  "rebuffer21575",
  "rebuffer21593",
  "rebuffer21604",
  "rebuffer21605",
  "rebuffer21606",
  "rebuffer21607",
  "rebuffer21716",
  "rebuffer21718",
  "rebuffer22096",
  "rebuffer22358",
  "rebuffer23278",
  "rebuffer23281",
  "rebuffer23282",
  "rebuffer23339",
  "rebuffer23348",
  "rebuffer23354",
  "rebuffer23355",
  "rebuffer23360",
  "rebuffer23361",
  "rebuffer23372",
  "rebuffer23373",
  "rebuffer23380",
  "rebuffer23392",
  "rebuffer23394",
  "rebuffer23413",
  "rebuffer23414",
  "rebuffer23415",
  "rebuffer23420",
  "rebuffer23422",
  "rebuffer23423",
  "rebuffer23426",
  "rebuffer23429",
  "rebuffer23500",
  "rebuffer23502",
  "rebuffer23518",
  "rebuffer23519",
  "rebuffer4891",
  "rebuffer4892",
  "rebuffer5587",
  "rebuffer5599",
  "rebuffer5621",
  "rebuffer6076",
  "rebuffer6138",
  "rebuffer6152",
  "rebuffer6154",
  "rebuffer6164",
  "rebuffer6271",
  "rebuffer6287",
  "rebuffer6289",
  "rebuffer6291",
  "rebuffer6638",
  "rebuffer7038",
  "rebuffer7268",
  "rebuffer7269",
  "rebuffer8627",
  "rebuffer8690",
  "rebuffer8801",
  "rebuffer9093",
  "remap20378",
  "remap23494",
  "remap23495",
  "remap23496",
  "u_new_walker.lower_depth[2]$_DFF_P__18902",
  "u_new_walker.lower_path[0]$_DFF_P__18903",
  "u_new_walker.lower_path[1]$_DFF_P__18904",
  "u_new_walker.lower_path[2]$_DFF_P__18905",
  "u_resume_walker.product_high[1]$_DFF_P__18901",
  "u_resume_walker.product_high[25]$_DFF_P__18895",
  "u_resume_walker.product_high[37]$_DFF_P__18898",
  "u_resume_walker.product_high[49]$_DFF_P__18891",
  "u_resume_walker.product_high[61]$_DFF_P__18896",
  "u_resume_walker.product_low[13]$_DFF_P__18893",
  "u_resume_walker.product_low[1]$_DFF_P__18899",
  "u_resume_walker.product_low[25]$_DFF_P__18897",
  "u_resume_walker.product_low[37]$_DFF_P__18900",
  "u_resume_walker.product_low[49]$_DFF_P__18892",
  "u_resume_walker.product_low[61]$_DFF_P__18894",
  "_055587_",
  "_055667_",
  "_055720_",
  "_055735_",
  "_055739_",
  "_055740_",
  "_055762_",
  "_055777_",
  "_055787_",
  "_055882_",
  "_055885_",
  "_055886_",
  "_055892_",
  "_055897_",
  "_055939_",
  "_056009_",
  "_056014_",
  "_056036_",
  "_056106_",
  "_056117_",
  "_056132_",
  "_056427_",
  "_056435_",
  "_056438_",
  "_056439_",
  "_056441_",
  "_056453_",
  "_056454_",
  "_056479_",
  "_056499_",
  "_056509_",
  "_056523_",
  "_056535_",
  "_056539_",
  "_056549_",
  "_056550_",
  "_056558_",
  "_056559_",
  "_056581_",
  "_056583_",
  "_056656_",
  "_056681_",
  "_056689_",
  "_056991_",
  "_056995_",
  "_056996_",
  "_056997_",
  "_057000_",
  "_057111_",
  "_057141_",
  "_057142_",
  "_057145_",
  "_057147_",
  "_057151_",
  "_057153_",
  "_057154_",
  "_057156_",
  "_057158_",
  "_057159_",
  "_057172_",
  "_057173_",
  "_057179_",
  "_057180_",
  "_057188_",
  "_057189_",
  "_057196_",
  "_057199_",
  "_057211_",
  "_057216_",
  "_057220_",
  "_057225_",
  "_057236_",
  "_057239_",
  "_057251_",
  "_057257_",
  "_057258_",
  "_057278_",
  "_057280_",
  "_057295_",
  "_057299_",
  "_057304_",
  "_057305_",
  "_057321_",
  "_057328_",
  "_057342_",
  "_057377_",
  "_057378_",
  "_057390_",
  "_057391_",
  "_057401_",
  "_057432_",
  "_057442_",
  "_057482_",
  "_057631_",
  "_057656_",
  "_057657_",
  "_057696_",
  "_057699_",
  "_057705_",
  "_057708_",
  "_057715_",
  "_057716_",
  "_057718_",
  "_057720_",
  "_057723_",
  "_057724_",
  "_057735_",
  "_057742_",
  "_057743_",
  "_057750_",
  "_057754_",
  "_057756_",
  "_057765_",
  "_057767_",
  "_057773_",
  "_057780_",
  "_057782_",
  "_057787_",
  "_057789_",
  "_057792_",
  "_057798_",
  "_057799_",
  "_057810_",
  "_057813_",
  "_057816_",
  "_057825_",
  "_057827_",
  "_057837_",
  "_057852_",
  "_057859_",
  "_057860_",
  "_057886_",
  "_057906_",
  "_057907_",
  "_057908_",
  "_057920_",
  "_057929_",
  "_057936_",
  "_057940_",
  "_057942_",
  "_057949_",
  "_057952_",
  "_057980_",
  "_058021_",
  "_058022_",
  "_058025_",
  "_058034_",
  "_058046_",
  "_058056_",
  "_058075_",
  "_058076_",
  "_058079_",
  "_058165_",
  "_058732_",
  "_058813_",
  "_058851_",
  "_058852_",
  "_058878_",
  "_058887_",
  "_058890_",
  "_058894_",
  "_058911_",
  "_058913_",
  "_058949_",
  "_058954_",
  "_058970_",
  "_059008_",
  "_059010_",
  "_059021_",
  "_059078_",
  "_059091_",
  "_059117_",
  "_059125_",
  "_059161_",
  "_059178_",
  "_059203_",
  "_059217_",
  "_059248_",
  "_059276_",
  "_059286_",
  "_059320_",
  "_059322_",
  "_059342_",
  "_059356_",
  "_059408_",
  "_059410_",
  "_059411_",
  "_059412_",
  "_059417_",
  "_059430_",
  "_059437_",
  "_059466_",
  "_059489_",
  "_059496_",
  "_059566_",
  "_059667_",
  "_059668_",
  "_059670_",
  "_059671_",
  "_059703_",
  "_059729_",
  "_059736_",
  "_059751_",
  "_059754_",
  "_059775_",
  "_059790_",
  "_059801_",
  "_059802_",
  "_059854_",
  "_059855_",
  "_059893_",
  "_059925_",
  "_059970_",
  "_059996_",
  "_059998_",
  "_060036_",
  "_060061_",
  "_060196_",
  "_060206_",
  "_060249_",
  "_060257_",
  "_060258_",
  "_060263_",
  "_060284_",
  "_060320_",
  "_060324_",
  "_060329_",
  "_060347_",
  "_060381_",
  "_060382_",
  "_060389_",
  "_060392_",
  "_060399_",
  "_060465_",
  "_060517_",
  "_060520_",
  "_060530_",
  "_060572_",
  "_060586_",
  "_060592_",
  "_060600_",
  "_060605_",
  "_060620_",
  "_060626_",
  "_060636_",
  "_060651_",
  "_060653_",
  "_060665_",
  "_060674_",
  "_060678_",
  "_060684_",
  "_060695_",
  "_060723_",
  "_060725_",
  "_060726_",
  "_060735_",
  "_060746_",
  "_060767_",
  "_060775_",
  "_060779_",
  "_060786_",
  "_060788_",
  "_060789_",
  "_060802_",
  "_060834_",
  "_060912_",
  "_060955_",
  "_060957_",
  "_060974_",
  "_061018_",
  "_061065_",
  "_061085_",
  "_061124_",
  "_061126_",
  "_061130_",
  "_061173_",
  "_061196_",
  "_061200_",
  "_061214_",
  "_061241_",
  "_061354_",
  "_061356_",
  "_061359_",
  "_061363_",
  "_061378_",
  "_061395_",
  "_061464_",
  "_061484_",
  "_061545_",
  "_061551_",
  "_061560_",
  "_061649_",
  "_061653_",
  "_061689_",
  "_061737_",
  "_061748_",
  "_061790_",
  "_061884_",
  "_061888_",
  "_061895_",
  "_061954_",
  "_061980_",
  "_061991_",
  "_062040_",
  "_062041_",
  "_062048_",
  "_062093_",
  "_062112_",
  "_062124_",
  "_062139_",
  "_062155_",
  "_062220_",
  "_062227_",
  "_062231_",
  "_062264_",
  "_062267_",
  "_062317_",
  "_062319_",
  "_062344_",
  "_062347_",
  "_062384_",
  "_062496_",
  "_062498_",
  "_062501_",
  "_062637_",
  "_062645_",
  "_062660_",
  "_062774_",
  "_062879_",
  "_062910_",
  "_062966_",
  "_062992_",
  "_063005_",
  "_063023_",
  "_063079_",
  "_063121_",
  "_063167_",
  "_063173_",
  "_063201_",
  "_063206_",
  "_063257_",
  "_063293_",
  "_063294_",
  "_063328_",
  "_063341_",
  "_063342_",
  "_063367_",
  "_063371_",
  "_063454_",
  "_063468_",
  "_063560_",
  "_063576_",
  "_063588_",
  "_063631_",
  "_063659_",
  "_063675_",
  "_063680_",
  "_063726_",
  "_063727_",
  "_063742_",
  "_063743_",
  "_063757_",
  "_063765_",
  "_063766_",
  "_063814_",
  "_063878_",
  "_063940_",
  "_063941_",
  "_063954_",
  "_063992_",
  "_064015_",
  "_064052_",
  "_064075_",
  "_064134_",
  "_064135_",
  "_064140_",
  "_064142_",
  "_064151_",
  "_064156_",
  "_064159_",
  "_064164_",
  "_064165_",
  "_064265_",
  "_064266_",
  "_064267_",
  "_064268_",
  "_064282_",
  "_064283_",
  "_064297_",
  "_064298_",
  "_064299_",
  "_064300_",
  "_064301_",
  "_064302_",
  "_064303_",
  "_064304_",
  "_064305_",
  "_064306_",
  "_064307_",
  "_064310_",
  "_064314_",
  "_064318_",
  "_064350_",
  "_064354_",
  "_064376_",
  "_064378_",
  "_064399_",
  "_064400_",
  "_064405_",
  "_064406_",
  "_064412_",
  "_064413_",
  "_064424_",
  "_064443_",
  "_064447_",
  "_064449_",
  "_064450_",
  "_064451_",
  "_064453_",
  "_064456_",
  "_064466_",
  "_064469_",
  "_064474_",
  "_064504_",
  "_064505_",
  "_064507_",
  "_064508_",
  "_064510_",
  "_064525_",
  "_064528_",
  "_064530_",
  "_064533_",
  "_064540_",
  "_064543_",
  "_064545_",
  "_064553_",
  "_064556_",
  "_064557_",
  "_064565_",
  "_064567_",
  "_064568_",
  "_064573_",
  "_064574_",
  "_064575_",
  "_064576_",
  "_064578_",
  "_064580_",
  "_064588_",
  "_064589_",
  "_064597_",
  "_064608_",
  "_064609_",
  "_064611_",
  "_064612_",
  "_064613_",
  "_064621_",
  "_064622_",
  "_064625_",
  "_064626_",
  "_064627_",
  "_064629_",
  "_064632_",
  "_064636_",
  "_064647_",
  "_064651_",
  "_064653_",
  "_064659_",
  "_064663_",
  "_064669_",
  "_064676_",
  "_064696_",
  "_064733_",
  "_064734_",
  "_064751_",
  "_064756_",
  "_064788_",
  "_064790_",
  "_064796_",
  "_064802_",
  "_064923_",
  "_064991_",
  "_064996_",
  "_065023_",
  "_065053_",
  "_065064_",
  "_065078_",
  "_065112_",
  "_065124_",
  "_065138_",
  "_065186_",
  "_065196_",
  "_065197_",
  "_065200_",
  "_065202_",
  "_065213_",
  "_065218_",
  "_065219_",
  "_065225_",
  "_065235_",
  "_065240_",
  "_065253_",
  "_065257_",
  "_065258_",
  "_065259_",
  "_065291_",
  "_065298_",
  "_065300_",
  "_065348_",
  "_065350_",
  "_065357_",
  "_065369_",
  "_065372_",
  "_065384_",
  "_065385_",
  "_065416_",
  "_065422_",
  "_065457_",
  "_065458_",
  "_065468_",
  "_065469_",
  "_065475_",
  "_065481_",
  "_065504_",
  "_065524_",
  "_065542_",
  "_065564_",
  "_065566_",
  "_065587_",
  "_065613_",
  "_065632_",
  "_065638_",
  "_065672_",
  "_065747_",
  "_065751_",
  "_065766_",
  "_065783_",
  "_065784_",
  "_065789_",
  "_065839_",
  "_065846_",
  "_065920_",
  "_065933_",
  "_065962_",
  "_065969_",
  "_065970_",
  "_065973_",
  "_065983_",
  "_066020_",
  "_066065_",
  "_066069_",
  "_066093_",
  "_066094_",
  "_066095_",
  "_066097_",
  "_066100_",
  "_066102_",
  "_066119_",
  "_066120_",
  "_066123_",
  "_066128_",
  "_066135_",
  "_066136_",
  "_066152_",
  "_066160_",
  "_066168_",
  "_066170_",
  "_066180_",
  "_066184_",
  "_066189_",
  "_066190_",
  "_066199_",
  "_066211_",
  "_066213_",
  "_066214_",
  "_066231_",
  "_066234_",
  "_066300_",
  "_066339_",
  "_066350_",
  "_066363_",
  "_066365_",
  "_066366_",
  "_066373_",
  "_066374_",
  "_066404_",
  "_066405_",
  "_066406_",
  "_066411_",
  "_066412_",
  "_066414_",
  "_066418_",
  "_066424_",
  "_066448_",
  "_066450_",
  "_066451_",
  "_066457_",
  "_066459_",
  "_066460_",
  "_066465_",
  "_066488_",
  "_066508_",
  "_066509_",
  "_066515_",
  "_066519_",
  "_066537_",
  "_066570_",
  "_066573_",
  "_066574_",
  "_066578_",
  "_066579_",
  "_066582_",
  "_066583_",
  "_066586_",
  "_066587_",
  "_066603_",
  "_066608_",
  "_066612_",
  "_066613_",
  "_066618_",
  "_066619_",
  "_066620_",
  "_066621_",
  "_066638_",
  "_066639_",
  "_066640_",
  "_066641_",
  "_066643_",
  "_066653_",
  "_066673_",
  "_066688_",
  "_066691_",
  "_066711_",
  "_066714_",
  "_066729_",
  "_066730_",
  "_066745_",
  "_066751_",
  "_066757_",
  "_066761_",
  "_066766_",
  "_066768_",
  "_066792_",
  "_066798_",
  "_066804_",
  "_066807_",
  "_066811_",
  "_066813_",
  "_066814_",
  "_066815_",
  "_066822_",
  "_066823_",
  "_066824_",
  "_066830_",
  "_066834_",
  "_066835_",
  "_066838_",
  "_066840_",
  "_066845_",
  "_066846_",
  "_066847_",
  "_066849_",
  "_066851_",
  "_066853_",
  "_066860_",
  "_066863_",
  "_066870_",
  "_066878_",
  "_066881_",
  "_066883_",
  "_066885_",
  "_066887_",
  "_066890_",
  "_066892_",
  "_066893_",
  "_066894_",
  "_066895_",
  "_066896_",
  "_066900_",
  "_066905_",
  "_066919_",
  "_066922_",
  "_066929_",
  "_066936_",
  "_066947_",
  "_066965_",
  "_066990_",
  "_066991_",
  "_066994_",
  "_067004_",
  "_067020_",
  "_067144_",
  "_067240_",
  "_067279_",
  "_067287_",
  "_067390_",
  "_067396_",
  "_067403_",
  "_067404_",
  "_067406_",
  "_067419_",
  "_067504_",
  "_067580_",
  "_067612_",
  "_067627_",
  "_067661_",
  "_067675_",
  "_067704_",
  "_067722_",
  "_067730_",
  "_067743_",
  "_067744_",
  "_067763_",
  "_067765_",
  "_067773_",
  "_067802_",
  "_067814_",
  "_067825_",
  "_067855_",
  "_067858_",
  "_067861_",
  "_067864_",
  "_067866_",
  "_067878_",
  "_067883_",
  "_067921_",
  "_067922_",
  "_067991_",
  "_068093_",
  "_068105_",
  "_068106_",
  "_068121_",
  "_068122_",
  "_068127_",
  "_068133_",
  "_068137_",
  "_068138_",
  "_068159_",
  "_068160_",
  "_068163_",
  "_068164_",
  "_068165_",
  "_068166_",
  "_068193_",
  "_068199_",
  "_068200_",
  "_068247_",
  "_068299_",
  "_068302_",
  "_068305_",
  "_068307_",
  "_068337_",
  "_068338_",
  "_068365_",
  "_068386_",
  "_068389_",
  "_068423_",
  "_068445_",
  "_068446_",
  "_068459_",
  "_068462_",
  "_068487_",
  "_068495_",
  "_068496_",
  "_068497_",
  "_068501_",
  "_068509_",
  "_068513_",
  "_068514_",
  "_068545_",
  "_068546_",
  "_068555_",
  "_068556_",
  "_068564_",
  "_068567_",
  "_068586_",
  "_068589_",
  "_068590_",
  "_068591_",
  "_068592_",
  "_068603_",
  "_068604_",
  "_068651_",
  "_068773_",
  "_068783_",
  "_068834_",
  "_068866_",
  "_068867_",
  "_068875_",
  "_068893_",
  "_068927_",
  "_068928_",
  "_068946_",
  "_068965_",
  "_068966_",
  "_068987_",
  "_068988_",
  "_069000_",
  "_069015_",
  "_069037_",
  "_069099_",
  "_069104_",
  "_069199_",
  "_069263_",
  "_069285_",
  "_069305_",
  "_069355_",
  "_069356_",
  "_069365_",
  "_069421_",
  "_069476_",
  "_069487_",
  "_069488_",
  "_069491_",
  "_069496_",
  "_069526_",
  "_069540_",
  "_069544_",
  "_069546_",
  "_069561_",
  "_069577_",
  "_069583_",
  "_069615_",
  "_069618_",
  "_070048_",
  "_070073_",
  "_070079_",
  "_070127_",
  "_070181_",
  "_070228_",
  "_070236_",
  "_070301_",
  "_070410_",
  "_070465_",
  "_070477_",
  "_070500_",
  "_070501_",
  "_070524_",
  "_070821_",
  "_070822_",
  "_070823_",
  "_070843_",
  "_070859_",
  "_070865_",
  "_070901_",
  "_070906_",
  "_070909_",
  "_070958_",
  "_070979_",
  "_071029_",
  "_071030_",
  "_071090_",
  "_071122_",
  "_071123_",
  "_071135_",
  "_071142_",
  "_071170_",
  "_071172_",
  "_071218_",
  "_071236_",
  "_071237_",
  "_071263_",
  "_071290_",
  "_071311_",
  "_071312_",
  "_071332_",
  "_071479_",
  "_071509_",
  "_071556_",
  "_071755_",
  "_072258_",
  "_073125_",
  "_073243_",
  "_073363_",
  "_073386_",
  "_073387_",
  "_073394_",
  "_073405_",
  "_073409_",
  "_073424_",
  "_073431_",
  "_073482_",
  "_073533_",
  "_073564_",
  "_073585_",
  "_073586_",
  "_073589_",
  "_073594_",
  "_073618_",
  "_073629_",
  "_073640_",
  "_073679_",
  "_073680_",
  "_073681_",
  "_073866_",
  "_074032_",
  "_074584_",
  "_074591_",
  "_075201_",
  "_075542_",
  "_076176_",
  "_076189_",
  "_076218_",
  "_076498_",
  "_076504_",
  "_076627_",
  "_076632_",
  "_076633_",
  "_076637_",
  "_076719_",
  "_076727_",
  "_076752_",
  "_076753_",
  "_076754_",
  "_076757_",
  "_076777_",
  "_076851_",
  "_076853_",
  "_076855_",
  "_076860_",
  "_076889_",
  "_076981_",
  "_076989_",
  "_077815_",
  "_078451_",
  "_079736_",
  "_079737_",
  "_079912_",
  "_081865_",
  "_081870_",
  "_082201_",
  "_082362_",
  "_082371_",
  "_082376_",
  "_082388_",
  "_082389_",
  "_082414_",
  "_082416_",
  "_082514_",
  "_082573_",
  "_082574_",
  "_082592_",
  "_082737_",
  "_082787_",
  "_082795_",
  "_082806_",
  "_083147_",
  "_083892_",
  "_083911_",
  "_083919_",
  "_083920_",
  "_083923_",
  "_083925_",
  "_083952_",
  "_083954_",
  "_083956_",
  "_084376_",
  "_084642_",
  "_084785_",
  "_084889_",
  "_084993_",
  "_084998_",
  "_085430_",
  "_085431_",
  "_085444_",
  "_085454_",
  "_085525_",
  "_085527_",
  "_085532_",
  "_085534_",
  "_085537_",
  "_085595_",
  "_085650_",
  "_085701_",
  "_085737_",
  "_085738_",
  "_085760_",
  "_085782_",
  "_085870_",
  "_085925_",
  "_085943_",
  "_085945_",
  "_085947_",
  "_086982_",
  "_087031_",
  "_087037_",
  "_087039_",
  "_087080_",
  "_087086_",
  "_087100_",
  "_087119_",
  "_087121_",
  "_087140_",
  "_087173_",
  "_087259_",
  "_087271_",
  "_087285_",
  "_087380_",
  "_087401_",
  "_087403_",
  "_087404_",
  "_087405_",
  "_087407_",
  "_087409_",
  "_087410_",
  "_087413_",
  "_087414_",
  "_087415_",
  "_087416_",
  "_087419_",
  "_087420_",
  "_087421_",
  "_087422_",
  "_087423_",
  "_087424_",
  "_087427_",
  "_087428_",
  "_087430_",
  "_087431_",
  "_087435_",
  "_087436_",
  "_087437_",
  "_087440_",
  "_087444_",
  "_087445_",
  "_087449_",
  "_087450_",
  "_087451_",
  "_087452_",
  "_087456_",
  "_087457_",
  "_087458_",
  "_087459_",
  "_087460_",
  "_087461_",
  "_087468_",
  "_087507_",
  "_087510_",
  "_087511_",
  "_087513_",
  "_087517_",
  "_087521_",
  "_087525_",
  "_087543_",
  "_087558_",
  "_087559_",
  "_087560_",
  "_087562_",
  "_087572_",
  "_087575_",
  "_087581_",
  "_087582_",
  "_087682_",
  "_087772_",
  "_087779_",
  "_087784_",
  "_087785_",
  "_087786_",
  "_087812_",
  "_087850_",
  "_087854_",
  "_087935_",
  "_087953_",
  "_088267_",
  "_088313_",
  "_088373_",
  "_088464_",
  "_088532_",
  "_088678_",
  "_088683_",
  "_088693_",
  "_088694_",
  "_088696_",
  "_088697_",
  "_088699_",
  "_088703_",
  "_088704_",
  "_088716_",
  "_088718_",
  "_088866_",
  "_088867_",
  "_089136_",
  "_089148_",
  "_089241_",
  "_089242_",
  "_089243_",
  "_089245_",
  "_089250_",
  "_089257_",
  "_089265_",
  "_089292_",
  "_089295_",
  "_089296_",
  "_089297_",
  "_089298_",
  "_089308_",
  "_089312_",
  "_089313_",
  "_089323_",
  "_089332_",
  "_089334_",
  "_089335_",
  "_089336_",
  "_089339_",
  "_089340_",
  "_089343_",
  "_089353_",
  "_089355_",
  "_089357_",
  "_089358_",
  "_089359_",
  "_089360_",
  "_089361_",
  "_089403_",
  "_089413_",
  "_089433_",
  "_089686_",
  "_089705_",
  "_089709_",
  "_089710_",
  "_089717_",
  "_089739_",
  "_089751_",
  "_089752_",
  "_089772_",
  "_089796_",
  "_089816_",
  "_089825_",
  "_089838_",
  "_089862_",
  "g_link[0].u_handback.beat_first$_SDFF_PP0_",
  "g_link[0].u_handback.request$_SDFF_PP0_",
  "g_link[2].u_handback.beat_data[14]$_DFF_P_",
  "g_link[2].u_handback.beat_data[19]$_DFF_P_",
  "g_link[3].u_handback.beat_data[26]$_DFF_P_",
  "g_link[3].u_handback.beat_data[30]$_DFF_P_",
  "g_link[3].u_handback.beat_data[38]$_DFF_P_",
  "g_link[3].u_handback.beat_data[6]$_DFF_P_",
  "g_link[3].u_handback.hb_accept$_SDFF_PP0_",
  "g_link[3].u_handback.heap_low[3]$_DFF_P_",
  "g_link[3].u_handback.position[0]$_SDFFE_PP0P_",
  "g_link[3].u_handback.position[1]$_SDFFE_PP0P_",
  "g_link[4].u_dispatch.disp_data[19]$_SDFF_PP0_",
  "g_link[5].u_dispatch.disp_data[18]$_SDFF_PP0_",
  "g_link[5].u_handback.coords[18]$_DFF_P_",
  "g_link[5].u_handback.pending$_SDFFE_PP0P_",
  "g_link[6].u_handback.beat_data[22]$_DFF_P_",
  "g_link[6].u_handback.beat_data[45]$_DFF_P_",
  "g_link[6].u_handback.beat_first$_SDFF_PP0_",
  "g_link[6].u_handback.beat_valid$_SDFF_PP0_",
  "g_link[6].u_handback.position[1]$_SDFFE_PP0P_",
  "g_link[7].u_handback.beat1[26]$_DFF_P_",
  "g_link[7].u_handback.pending$_SDFFE_PP0P_",
  "g_link[7].u_handback.position[0]$_SDFFE_PP0P_",
  "g_link[7].u_handback.position[1]$_SDFFE_PP0P_",
  "hold22429",
  "hold22500",
  "hold22517",
  "hold22592",
  "hold22771",
  "hold22796",
  "hold22804",
  "hold22830",
  "hold22838",
  "hold22875",
  "hold23625",
  "hold23639",
  "hold23650",
  "hold23659",
  "hold23679",
  "hold23734",
  "hold23743",
  "hold23756",
  "hold23761",
  "hold23772",
  "hold23793",
  "hold23854",
  "hold23922",
  "hold23961",
  "hold23983",
  "hold23989",
  "hold23995",
  "hold24079",
  "hold24123",
  "hold24156",
  "hold24159",
  "hold24198",
  "hold24476",
  "hold24659",
  "hold24676",
  "hold24704",
  "hold24743",
  "hold24745",
  "hold24838",
  "hold24902",
  "hold25040",
  "hold25129",
  "hold25142",
  "hold25201",
  "hold25215",
  "hold25313",
  "hold25326",
  "hold25365",
  "hold25372",
  "hold25398",
  "hold25436",
  "hold25493",
  "hold25514",
  "hold25551",
  "hold25585",
  "hold25672",
  "hold25678",
  "hold26109",
  "hold26112",
  "hold26124",
  "hold26190",
  "hold26334",
  "hold26338",
  "hold26444",
  "hold26446",
  "hold26535",
  "hold26545",
  "load_slew18940",
  "load_slew18951",
  "load_slew18953",
  "load_slew18955",
  "load_slew18982",
  "load_slew19056",
  "load_slew19057",
  "load_slew19073",
  "load_slew19129",
  "load_slew19137",
  "load_slew19139",
  "load_slew19144",
  "load_slew19204",
  "load_slew19235",
  "load_slew19243",
  "load_slew19293",
  "load_slew19304",
  "load_slew19316",
  "load_slew19320",
  "load_slew19326",
  "load_slew19334",
  "load_slew19337",
  "load_slew19341",
  "load_slew19345",
  "load_slew19357",
  "load_slew19367",
  "load_slew20570",
  "load_slew20647",
  "load_slew20659",
  "load_slew22907",
  "load_slew22912",
  "load_slew22923",
  "load_slew22924",
  "load_slew22945",
  "load_slew22978",
  "load_slew22979",
  "load_slew22984",
  "load_slew22991",
  "load_slew22992",
  "load_slew23006",
  "load_slew23012",
  "load_slew23026",
  "load_slew23029",
  "load_slew23035",
  "load_slew23036",
  "load_slew23047",
  "load_slew23049",
  "load_slew25734",
  "load_slew25741",
  "load_slew25764",
  "load_slew25769",
  "load_slew25781",
  "load_slew25784",
  "load_slew25816",
  "load_slew25863",
  "load_slew25904",
  "load_slew25910",
  "load_slew25914",
  "load_slew25916",
  "load_slew25960",
  "load_slew26000",
  "rebuffer1004",
  "rebuffer10121",
  "rebuffer103",
  "rebuffer1034",
  "rebuffer10426",
  "rebuffer10435",
  "rebuffer10462",
  "rebuffer10466",
  "rebuffer10511",
  "rebuffer10521",
  "rebuffer10537",
  "rebuffer10563",
  "rebuffer10632",
  "rebuffer10662",
  "rebuffer10664",
  "rebuffer10685",
  "rebuffer10707",
  "rebuffer10710",
  "rebuffer10833",
  "rebuffer10844",
  "rebuffer10845",
  "rebuffer10852",
  "rebuffer10872",
  "rebuffer10886",
  "rebuffer10889",
  "rebuffer10950",
  "rebuffer10953",
  "rebuffer11040",
  "rebuffer11121",
  "rebuffer11180",
  "rebuffer11225",
  "rebuffer11239",
  "rebuffer11257",
  "rebuffer11262",
  "rebuffer11295",
  "rebuffer11296",
  "rebuffer11323",
  "rebuffer11379",
  "rebuffer11424",
  "rebuffer11524",
  "rebuffer11539",
  "rebuffer11583",
  "rebuffer11612",
  "rebuffer11615",
  "rebuffer11617",
  "rebuffer11840",
  "rebuffer11842",
  "rebuffer11904",
  "rebuffer11940",
  "rebuffer11954",
  "rebuffer11967",
  "rebuffer11979",
  "rebuffer11986",
  "rebuffer11992",
  "rebuffer11998",
  "rebuffer12021",
  "rebuffer12031",
  "rebuffer12037",
  "rebuffer12083",
  "rebuffer121",
  "rebuffer12113",
  "rebuffer12150",
  "rebuffer12161",
  "rebuffer12169",
  "rebuffer12180",
  "rebuffer12181",
  "rebuffer12182",
  "rebuffer12200",
  "rebuffer12211",
  "rebuffer12217",
  "rebuffer12221",
  "rebuffer12233",
  "rebuffer12253",
  "rebuffer12254",
  "rebuffer12255",
  "rebuffer12267",
  "rebuffer12288",
  "rebuffer12311",
  "rebuffer12322",
  "rebuffer12326",
  "rebuffer12327",
  "rebuffer12361",
  "rebuffer12376",
  "rebuffer12495",
  "rebuffer12500",
  "rebuffer12523",
  "rebuffer12549",
  "rebuffer12563",
  "rebuffer12578",
  "rebuffer12592",
  "rebuffer12651",
  "rebuffer12664",
  "rebuffer12786",
  "rebuffer12800",
  "rebuffer12867",
  "rebuffer12868",
  "rebuffer12870",
  "rebuffer13024",
  "rebuffer13028",
  "rebuffer13042",
  "rebuffer13051",
  "rebuffer13059",
  "rebuffer13106",
  "rebuffer13112",
  "rebuffer13153",
  "rebuffer13229",
  "rebuffer13234",
  "rebuffer13290",
  "rebuffer13316",
  "rebuffer13319",
  "rebuffer13320",
  "rebuffer13359",
  "rebuffer13414",
  "rebuffer13421",
  "rebuffer13496",
  "rebuffer13501",
  "rebuffer13512",
  "rebuffer13518",
  "rebuffer13525",
  "rebuffer13529",
  "rebuffer13540",
  "rebuffer13543",
  "rebuffer13544",
  "rebuffer13547",
  "rebuffer13548",
  "rebuffer13562",
  "rebuffer13574",
  "rebuffer13630",
  "rebuffer13645",
  "rebuffer13667",
  "rebuffer13702",
  "rebuffer13727",
  "rebuffer13753",
  "rebuffer13755",
  "rebuffer13778",
  "rebuffer13787",
  "rebuffer1393",
  "rebuffer14109",
  "rebuffer14137",
  "rebuffer14203",
  "rebuffer14204",
  "rebuffer14207",
  "rebuffer14209",
  "rebuffer14216",
  "rebuffer14221",
  "rebuffer14234",
  "rebuffer14288",
  "rebuffer14321",
  "rebuffer14394",
  "rebuffer14416",
  "rebuffer14427",
  "rebuffer14438",
  "rebuffer14443",
  "rebuffer14448",
  "rebuffer14449",
  "rebuffer14453",
  "rebuffer14461",
  "rebuffer14462",
  "rebuffer14479",
  "rebuffer14510",
  "rebuffer14514",
  "rebuffer14539",
  "rebuffer14582",
  "rebuffer1464",
  "rebuffer14741",
  "rebuffer14742",
  "rebuffer14804",
  "rebuffer14869",
  "rebuffer14920",
  "rebuffer1494",
  "rebuffer15077",
  "rebuffer15083",
  "rebuffer151",
  "rebuffer15103",
  "rebuffer15159",
  "rebuffer15175",
  "rebuffer15180",
  "rebuffer15182",
  "rebuffer15183",
  "rebuffer15184",
  "rebuffer15189",
  "rebuffer15192",
  "rebuffer15195",
  "rebuffer15202",
  "rebuffer15222",
  "rebuffer15236",
  "rebuffer15239",
  "rebuffer15247",
  "rebuffer15268",
  "rebuffer15269",
  "rebuffer1535",
  "rebuffer15536",
  "rebuffer15570",
  "rebuffer15571",
  "rebuffer15595",
  "rebuffer15623",
  "rebuffer15631",
  "rebuffer15642",
  "rebuffer15646",
  "rebuffer15673",
  "rebuffer15682",
  "rebuffer15732",
  "rebuffer15738",
  "rebuffer15757",
  "rebuffer15763",
  "rebuffer15767",
  "rebuffer15773",
  "rebuffer15848",
  "rebuffer15866",
  "rebuffer15884",
  "rebuffer15912",
  "rebuffer15947",
  "rebuffer15953",
  "rebuffer15969",
  "rebuffer15989",
  "rebuffer16005",
  "rebuffer16019",
  "rebuffer16070",
  "rebuffer16071",
  "rebuffer16102",
  "rebuffer16105",
  "rebuffer16125",
  "rebuffer16130",
  "rebuffer16145",
  "rebuffer16150",
  "rebuffer16153",
  "rebuffer16154",
  "rebuffer16321",
  "rebuffer16323",
  "rebuffer16326",
  "rebuffer16349",
  "rebuffer16356",
  "rebuffer16383",
  "rebuffer16390",
  "rebuffer164",
  "rebuffer16409",
  "rebuffer16412",
  "rebuffer16444",
  "rebuffer16458",
  "rebuffer16463",
  "rebuffer16484",
  "rebuffer16485",
  "rebuffer16539",
  "rebuffer16592",
  "rebuffer16594",
  "rebuffer16616",
  "rebuffer16626",
  "rebuffer16632",
  "rebuffer16660",
  "rebuffer16711",
  "rebuffer16712",
  "rebuffer16769",
  "rebuffer16792",
  "rebuffer16889",
  "rebuffer16895",
  "rebuffer16922",
  "rebuffer16926",
  "rebuffer16929",
  "rebuffer17050",
  "rebuffer17065",
  "rebuffer1707",
  "rebuffer17082",
  "rebuffer17099",
  "rebuffer17100",
  "rebuffer17105",
  "rebuffer17183",
  "rebuffer17226",
  "rebuffer17288",
  "rebuffer17325",
  "rebuffer17326",
  "rebuffer17333",
  "rebuffer17358",
  "rebuffer17382",
  "rebuffer17383",
  "rebuffer17436",
  "rebuffer17473",
  "rebuffer17534",
  "rebuffer17579",
  "rebuffer17597",
  "rebuffer176",
  "rebuffer17610",
  "rebuffer17642",
  "rebuffer17643",
  "rebuffer17647",
  "rebuffer17655",
  "rebuffer17672",
  "rebuffer17677",
  "rebuffer17683",
  "rebuffer17687",
  "rebuffer17688",
  "rebuffer17698",
  "rebuffer17711",
  "rebuffer17744",
  "rebuffer17751",
  "rebuffer17752",
  "rebuffer17754",
  "rebuffer17755",
  "rebuffer17844",
  "rebuffer17865",
  "rebuffer17873",
  "rebuffer17875",
  "rebuffer17878",
  "rebuffer17899",
  "rebuffer17903",
  "rebuffer17919",
  "rebuffer17970",
  "rebuffer17971",
  "rebuffer17997",
  "rebuffer18023",
  "rebuffer18037",
  "rebuffer18057",
  "rebuffer18061",
  "rebuffer18073",
  "rebuffer18082",
  "rebuffer18101",
  "rebuffer18147",
  "rebuffer18149",
  "rebuffer18159",
  "rebuffer18165",
  "rebuffer18167",
  "rebuffer18170",
  "rebuffer18171",
  "rebuffer18176",
  "rebuffer18177",
  "rebuffer18186",
  "rebuffer18204",
  "rebuffer18205",
  "rebuffer18218",
  "rebuffer18238",
  "rebuffer1824",
  "rebuffer18243",
  "rebuffer18262",
  "rebuffer1827",
  "rebuffer18297",
  "rebuffer18312",
  "rebuffer18362",
  "rebuffer18368",
  "rebuffer18373",
  "rebuffer18379",
  "rebuffer18383",
  "rebuffer18387",
  "rebuffer18388",
  "rebuffer18398",
  "rebuffer18424",
  "rebuffer18447",
  "rebuffer18456",
  "rebuffer18498",
  "rebuffer18527",
  "rebuffer18551",
  "rebuffer18564",
  "rebuffer18571",
  "rebuffer18575",
  "rebuffer18582",
  "rebuffer18583",
  "rebuffer18587",
  "rebuffer18619",
  "rebuffer18620",
  "rebuffer18677",
  "rebuffer18685",
  "rebuffer18721",
  "rebuffer18747",
  "rebuffer18752",
  "rebuffer18806",
  "rebuffer18826",
  "rebuffer18827",
  "rebuffer1884",
  "rebuffer18841",
  "rebuffer18858",
  "rebuffer18860",
  "rebuffer18862",
  "rebuffer1887",
  "rebuffer18878",
  "rebuffer19386",
  "rebuffer19390",
  "rebuffer19394",
  "rebuffer19422",
  "rebuffer19500",
  "rebuffer19507",
  "rebuffer19509",
  "rebuffer19513",
  "rebuffer19537",
  "rebuffer19543",
  "rebuffer19548",
  "rebuffer19565",
  "rebuffer19574",
  "rebuffer19649",
  "rebuffer19658",
  "rebuffer19666",
  "rebuffer19672",
  "rebuffer19680",
  "rebuffer19707",
  "rebuffer19709",
  "rebuffer19711",
  "rebuffer19718",
  "rebuffer19723",
  "rebuffer19727",
  "rebuffer19742",
  "rebuffer19745",
  "rebuffer19763",
  "rebuffer19768",
  "rebuffer19784",
  "rebuffer19790",
  "rebuffer19796",
  "rebuffer19806",
  "rebuffer19814",
  "rebuffer19825",
  "rebuffer19826",
  "rebuffer19849",
  "rebuffer19850",
  "rebuffer19856",
  "rebuffer19859",
  "rebuffer19863",
  "rebuffer19867",
  "rebuffer19870",
  "rebuffer19872",
  "rebuffer20234",
  "rebuffer20243",
  "rebuffer20251",
  "rebuffer20255",
  "rebuffer20257",
  "rebuffer20260",
  "rebuffer20261",
  "rebuffer20275",
  "rebuffer20284",
  "rebuffer20287",
  "rebuffer20289",
  "rebuffer20294",
  "rebuffer20307",
  "rebuffer20309",
  "rebuffer20310",
  "rebuffer20313",
  "rebuffer20315",
  "rebuffer20317",
  "rebuffer20684",
  "rebuffer20690",
  "rebuffer20691",
  "rebuffer20699",
  "rebuffer20703",
  "rebuffer20732",
  "rebuffer20744",
  "rebuffer20769",
  "rebuffer20772",
  "rebuffer20805",
  "rebuffer20861",
  "rebuffer20864",
  "rebuffer20866",
  "rebuffer20875",
  "rebuffer20882",
  "rebuffer20884",
  "rebuffer20910",
  "rebuffer20918",
  "rebuffer20962",
  "rebuffer20964",
  "rebuffer20965",
  "rebuffer20978",
  "rebuffer21003",
  "rebuffer21005",
  "rebuffer21006",
  "rebuffer21013",
  "rebuffer21023",
  "rebuffer21024",
  "rebuffer21027",
  "rebuffer21030",
  "rebuffer21039",
  "rebuffer21064",
  "rebuffer21068",
  "rebuffer21069",
  "rebuffer21072",
  "rebuffer21074",
  "rebuffer21080",
  "rebuffer21089",
  "rebuffer21093",
  "rebuffer21098",
  "rebuffer21101",
  "rebuffer21103",
  "rebuffer21107",
  "rebuffer21109",
  "rebuffer21112",
  "rebuffer21116",
  "rebuffer21119",
  "rebuffer21120",
  "rebuffer21123",
  "rebuffer21128",
  "rebuffer21138",
  "rebuffer21146",
  "rebuffer21150",
  "rebuffer21151",
  "rebuffer21154",
  "rebuffer21172",
  "rebuffer21178",
  "rebuffer21183",
  "rebuffer21192",
  "rebuffer21194",
  "rebuffer21195",
  "rebuffer21196",
  "rebuffer21197",
  "rebuffer21198",
  "rebuffer21219",
  "rebuffer21231",
  "rebuffer21236",
  "rebuffer21240",
  "rebuffer21244",
  "rebuffer21245",
  "rebuffer21249",
  "rebuffer21253",
  "rebuffer21263",
  "rebuffer21274",
  "rebuffer21280",
  "rebuffer21284",
  "rebuffer21293",
  "rebuffer21297",
  "rebuffer21301",
  "rebuffer21310",
  "rebuffer21311",
  "rebuffer21328",
  "rebuffer21345",
  "rebuffer21346",
  "rebuffer21367",
  "rebuffer21374",
  "rebuffer21400",
  "rebuffer21402",
  "rebuffer21420",
  "rebuffer21428",
  "rebuffer21429",
  "rebuffer21432",
  "rebuffer21434",
  "rebuffer21435",
  "rebuffer21442",
  "rebuffer21449",
  "rebuffer21451",
  "rebuffer21452",
  "rebuffer21471",
  "rebuffer21491",
  "rebuffer21504",
  "rebuffer21505",
  "rebuffer21507",
  "rebuffer21510",
  "rebuffer21511",
  "rebuffer21522",
  "rebuffer21537",
  "rebuffer21543",
  "rebuffer21544",
  "rebuffer21545",
  "rebuffer21557",
  "rebuffer21558",
  "rebuffer21561",
  "rebuffer21572",
  "rebuffer21573",
  "rebuffer21576",
  "rebuffer21577",
  "rebuffer21581",
  "rebuffer21591",
  "rebuffer21592",
  "rebuffer21603",
  "rebuffer21616",
  "rebuffer21662",
  "rebuffer21670",
  "rebuffer21693",
  "rebuffer21697",
  "rebuffer21698",
  "rebuffer21708",
  "rebuffer21719",
  "rebuffer21721",
  "rebuffer22052",
  "rebuffer22053",
  "rebuffer22062",
  "rebuffer22070",
  "rebuffer22079",
  "rebuffer22080",
  "rebuffer22087",
  "rebuffer22088",
  "rebuffer22089",
  "rebuffer22099",
  "rebuffer22102",
  "rebuffer22103",
  "rebuffer22105",
  "rebuffer22107",
  "rebuffer22112",
  "rebuffer22260",
  "rebuffer22262",
  "rebuffer22271",
  "rebuffer22277",
  "rebuffer22338",
  "rebuffer22341",
  "rebuffer22345",
  "rebuffer22357",
  "rebuffer23099",
  "rebuffer23100",
  "rebuffer23101",
  "rebuffer23122",
  "rebuffer23125",
  "rebuffer23126",
  "rebuffer23128",
  "rebuffer23129",
  "rebuffer23132",
  "rebuffer23140",
  "rebuffer23150",
  "rebuffer23152",
  "rebuffer23153",
  "rebuffer23154",
  "rebuffer23155",
  "rebuffer23172",
  "rebuffer23176",
  "rebuffer23180",
  "rebuffer23183",
  "rebuffer23195",
  "rebuffer23200",
  "rebuffer23212",
  "rebuffer23214",
  "rebuffer23217",
  "rebuffer23228",
  "rebuffer23232",
  "rebuffer23233",
  "rebuffer23235",
  "rebuffer23238",
  "rebuffer23243",
  "rebuffer23250",
  "rebuffer23268",
  "rebuffer23269",
  "rebuffer23270",
  "rebuffer23276",
  "rebuffer23283",
  "rebuffer23286",
  "rebuffer23287",
  "rebuffer23288",
  "rebuffer23291",
  "rebuffer23294",
  "rebuffer23298",
  "rebuffer23299",
  "rebuffer23301",
  "rebuffer23302",
  "rebuffer23303",
  "rebuffer23317",
  "rebuffer23321",
  "rebuffer23322",
  "rebuffer23323",
  "rebuffer23324",
  "rebuffer23331",
  "rebuffer23332",
  "rebuffer23334",
  "rebuffer23335",
  "rebuffer23336",
  "rebuffer23338",
  "rebuffer23340",
  "rebuffer23343",
  "rebuffer23344",
  "rebuffer23357",
  "rebuffer23362",
  "rebuffer23367",
  "rebuffer23370",
  "rebuffer23374",
  "rebuffer23377",
  "rebuffer23381",
  "rebuffer23382",
  "rebuffer23387",
  "rebuffer23393",
  "rebuffer23396",
  "rebuffer23399",
  "rebuffer23405",
  "rebuffer23406",
  "rebuffer23409",
  "rebuffer23410",
  "rebuffer23417",
  "rebuffer23418",
  "rebuffer23419",
  "rebuffer23421",
  "rebuffer23424",
  "rebuffer23428",
  "rebuffer23431",
  "rebuffer23433",
  "rebuffer23508",
  "rebuffer23509",
  "rebuffer23512",
  "rebuffer23517",
  "rebuffer23520",
  "rebuffer2438",
  "rebuffer2631",
  "rebuffer2803",
  "rebuffer299",
  "rebuffer3056",
  "rebuffer3091",
  "rebuffer3175",
  "rebuffer3206",
  "rebuffer3217",
  "rebuffer3248",
  "rebuffer3256",
  "rebuffer3316",
  "rebuffer3333",
  "rebuffer3358",
  "rebuffer3369",
  "rebuffer3386",
  "rebuffer3387",
  "rebuffer3390",
  "rebuffer3437",
  "rebuffer3472",
  "rebuffer3479",
  "rebuffer3498",
  "rebuffer3509",
  "rebuffer3511",
  "rebuffer3788",
  "rebuffer3794",
  "rebuffer3821",
  "rebuffer3838",
  "rebuffer3852",
  "rebuffer3857",
  "rebuffer3880",
  "rebuffer3882",
  "rebuffer3883",
  "rebuffer3917",
  "rebuffer3936",
  "rebuffer3982",
  "rebuffer3988",
  "rebuffer3996",
  "rebuffer3997",
  "rebuffer4012",
  "rebuffer4016",
  "rebuffer4025",
  "rebuffer4071",
  "rebuffer4116",
  "rebuffer4121",
  "rebuffer4175",
  "rebuffer4206",
  "rebuffer4209",
  "rebuffer4216",
  "rebuffer424",
  "rebuffer4358",
  "rebuffer4384",
  "rebuffer4416",
  "rebuffer4417",
  "rebuffer4431",
  "rebuffer4496",
  "rebuffer4513",
  "rebuffer4528",
  "rebuffer4545",
  "rebuffer4587",
  "rebuffer4589",
  "rebuffer4599",
  "rebuffer4637",
  "rebuffer4645",
  "rebuffer477",
  "rebuffer4906",
  "rebuffer4907",
  "rebuffer4912",
  "rebuffer497",
  "rebuffer501",
  "rebuffer504",
  "rebuffer511",
  "rebuffer518",
  "rebuffer521",
  "rebuffer5250",
  "rebuffer5251",
  "rebuffer5252",
  "rebuffer5253",
  "rebuffer5442",
  "rebuffer545",
  "rebuffer5473",
  "rebuffer5529",
  "rebuffer5551",
  "rebuffer5573",
  "rebuffer5575",
  "rebuffer5576",
  "rebuffer5578",
  "rebuffer5595",
  "rebuffer5600",
  "rebuffer5622",
  "rebuffer5633",
  "rebuffer5770",
  "rebuffer5775",
  "rebuffer582",
  "rebuffer5823",
  "rebuffer5900",
  "rebuffer5973",
  "rebuffer599",
  "rebuffer5995",
  "rebuffer6008",
  "rebuffer602",
  "rebuffer603",
  "rebuffer6091",
  "rebuffer6093",
  "rebuffer6100",
  "rebuffer6106",
  "rebuffer6140",
  "rebuffer6143",
  "rebuffer6146",
  "rebuffer6165",
  "rebuffer6166",
  "rebuffer6174",
  "rebuffer6191",
  "rebuffer6203",
  "rebuffer6211",
  "rebuffer6212",
  "rebuffer6215",
  "rebuffer6217",
  "rebuffer6224",
  "rebuffer6232",
  "rebuffer6238",
  "rebuffer6263",
  "rebuffer629",
  "rebuffer6295",
  "rebuffer6323",
  "rebuffer633",
  "rebuffer6347",
  "rebuffer6358",
  "rebuffer6359",
  "rebuffer6368",
  "rebuffer6371",
  "rebuffer6390",
  "rebuffer6403",
  "rebuffer647",
  "rebuffer6478",
  "rebuffer649",
  "rebuffer6514",
  "rebuffer652",
  "rebuffer6541",
  "rebuffer6630",
  "rebuffer6633",
  "rebuffer6634",
  "rebuffer6662",
  "rebuffer6673",
  "rebuffer669",
  "rebuffer6690",
  "rebuffer67",
  "rebuffer671",
  "rebuffer6743",
  "rebuffer6846",
  "rebuffer6853",
  "rebuffer6856",
  "rebuffer6861",
  "rebuffer688",
  "rebuffer689",
  "rebuffer6929",
  "rebuffer693",
  "rebuffer7004",
  "rebuffer7005",
  "rebuffer711",
  "rebuffer7146",
  "rebuffer7180",
  "rebuffer7214",
  "rebuffer7216",
  "rebuffer722",
  "rebuffer7220",
  "rebuffer7222",
  "rebuffer7261",
  "rebuffer7262",
  "rebuffer7266",
  "rebuffer7271",
  "rebuffer7365",
  "rebuffer744",
  "rebuffer763",
  "rebuffer7803",
  "rebuffer7848",
  "rebuffer7850",
  "rebuffer7863",
  "rebuffer792",
  "rebuffer798",
  "rebuffer7982",
  "rebuffer8152",
  "rebuffer8176",
  "rebuffer8180",
  "rebuffer8181",
  "rebuffer819",
  "rebuffer8557",
  "rebuffer8586",
  "rebuffer8596",
  "rebuffer8633",
  "rebuffer8657",
  "rebuffer8686",
  "rebuffer8742",
  "rebuffer8748",
  "rebuffer8754",
  "rebuffer8804",
  "rebuffer8812",
  "rebuffer8820",
  "rebuffer8840",
  "rebuffer8857",
  "rebuffer8864",
  "rebuffer8894",
  "rebuffer8896",
  "rebuffer8903",
  "rebuffer8904",
  "rebuffer8909",
  "rebuffer8911",
  "rebuffer8913",
  "rebuffer8915",
  "rebuffer8920",
  "rebuffer8972",
  "rebuffer8992",
  "rebuffer9002",
  "rebuffer9004",
  "rebuffer9006",
  "rebuffer9014",
  "rebuffer9084",
  "rebuffer9091",
  "rebuffer9098",
  "rebuffer9111",
  "rebuffer9186",
  "rebuffer9190",
  "rebuffer9217",
  "rebuffer9234",
  "rebuffer927",
  "rebuffer9280",
  "rebuffer9293",
  "rebuffer9305",
  "rebuffer9328",
  "rebuffer9396",
  "rebuffer9403",
  "rebuffer9429",
  "rebuffer958",
  "rebuffer9700",
  "rebuffer984",
  "rebuffer998",
  "remap20321",
  "remap20324",
  "remap20325",
  "remap20326",
  "remap20329",
  "remap20334",
  "remap20335",
  "remap20336",
  "remap20343",
  "remap20344",
  "remap20346",
  "remap20359",
  "remap20365",
  "remap20367",
  "remap20368",
  "remap20376",
  "remap20381",
  "remap20382",
  "remap20394",
  "remap20406",
  "remap20415",
  "remap20433",
  "remap20434",
  "remap20436",
  "remap20437",
  "remap20475",
  "remap20477",
  "remap20489",
  "remap20501",
  "remap20536",
  "remap20558",
  "remap22122",
  "remap22126",
  "remap22132",
  "remap22134",
  "remap22138",
  "remap22141",
  "remap22142",
  "remap22146",
  "remap22150",
  "remap22156",
  "remap22163",
  "remap22181",
  "remap22185",
  "remap22190",
  "remap22198",
  "remap22212",
  "remap22220",
  "remap22221",
  "remap22223",
  "remap23439",
  "remap23442",
  "remap23444",
  "remap23445",
  "remap23450",
  "remap23451",
  "remap23454",
  "remap23455",
  "remap23459",
  "remap23471",
  "remap23473",
  "remap23474",
  "remap23482",
  "remap23483",
  "remap23484",
  "remap23485",
  "remap23486",
  "scan_in_23_buffer",
  "u_link_control.busy[1]$_SDFF_PP0_",
  "u_link_control.credit[1][1]$_SDFF_PP0_",
  "u_link_control.credit[7][3]$_SDFF_PP1_",
  "u_link_control.exchange_pending[3]$_SDFF_PP0_",
  "u_link_control.exchange_pending[5]$_SDFF_PP0_",
  "u_link_control.u_arbiter.mask[5]$_SDFFE_PP1P_",
  "u_pool.beat1_data[23]$_DFF_P_",
  "u_pool.beat1_data[58]$_DFF_P_",
  "u_pool.beat1_tile[1]$_DFF_P_",
  "u_pool.free[14]$_SDFF_PP1_",
  "u_pool.free[2]$_SDFF_PP1_",
  "u_pool.free[6]$_SDFF_PP1_",
  "u_pool.g_entry[0].u_entry.best[6]$_SDFF_PP1_",
  "u_pool.g_entry[12].u_entry.best[60]$_SDFF_PP1_",
  "u_pool.g_entry[14].u_entry.best[9]$_SDFF_PP1_",
  "u_pool.g_entry[17].u_entry.best[63]$_SDFF_PP1_",
  "u_pool.g_entry[17].u_entry.coords[28]$_DFF_P_",
  "u_pool.g_entry[19].u_entry.best[3]$_SDFF_PP1_",
  "u_pool.g_entry[23].u_entry.best[3]$_SDFF_PP1_",
  "u_pool.g_entry[23].u_entry.best[93]$_SDFF_PP1_",
  "u_pool.g_entry[3].u_entry.coords[32]$_DFF_P_",
  "u_pool.g_waiting[1].count[1]$_SDFF_PP0_",
  "u_pool.g_waiting[2].count[1]$_SDFF_PP0_",
  "u_pool.g_waiting[3].count[0]$_SDFF_PP0_",
  "u_pool.g_waiting[3].count[2]$_SDFF_PP0_",
  "u_pool.picked_tile[1]$_SDFF_PP0_",
  "u_pool.picked_valid$_SDFF_PP0_",
  "u_query_ingress.valid$_SDFF_PP0_",
  "u_reset.reset$_SDFF_PP1_",
  "u_result_path.u_blend.g_channel[2].select1[3]$_SDFF_PP0_",
  "u_result_path.u_weight.sum_normal[4]$_DFF_P_",
  "u_result_path.u_weight.sum_normal[6]$_DFF_P_",
  "u_resume_walker.final_path[5]$_DFF_P_",
  "u_stream_arbiter.s_query_tready$_SDFF_PP0_",
  "u_upper_tree.g_node[13].split[3]$_DFF_P_",
  "g_link[0].u_handback.follow_check",
  "g_link[0].u_handback.follow_outstanding",
  "g_link[1].u_handback.follow_check",
  "g_link[1].u_handback.follow_outstanding",
  "g_link[2].u_handback.follow_check",
  "g_link[2].u_handback.follow_outstanding",
  "g_link[3].u_handback.follow_check",
  "g_link[3].u_handback.follow_outstanding",
  "g_link[4].u_handback.follow_check",
  "g_link[4].u_handback.follow_outstanding",
  "g_link[5].u_handback.follow_check",
  "g_link[5].u_handback.follow_outstanding",
  "g_link[6].u_handback.follow_check",
  "g_link[6].u_handback.follow_outstanding",
  "g_link[7].u_handback.follow_check",
  "g_link[7].u_handback.follow_outstanding",
  "u_link_control.exchange_second[0]",
  "u_link_control.exchange_second[1]",
  "u_link_control.exchange_second[2]",
  "u_link_control.exchange_second[3]",
  "u_link_control.exchange_second[4]",
  "u_link_control.exchange_second[5]",
  "u_link_control.exchange_second[6]",
  "u_link_control.exchange_second[7]",
  "u_link_control.follow_exchange[0]",
  "u_link_control.follow_exchange[1]",
  "u_link_control.follow_exchange[2]",
  "u_link_control.follow_exchange[3]",
  "u_link_control.follow_exchange[4]",
  "u_link_control.follow_exchange[5]",
  "u_link_control.follow_exchange[6]",
  "u_link_control.follow_exchange[7]",
  "u_link_control.void_spare",
]
