# Released cells that the spare base's REVISION patch removes, and the spare flip-flops that its clock trees
# gain. Written by scripts/spare_except.py from the spare base stage's log, so the list only changes with
# the patch and the island plan.
[frozen]
except = [
    "_056112_",
    "_056113_",
    "_056115_",
    "_056117_",
    "_056120_",
    "_056122_",
    "_056123_",
    "_056126_",
    "_056130_",
    "_056132_",
    "_056133_",
    "_056134_",
    "_056137_",
    "_056139_",
    "_056142_",
    "_056143_",
    "_056144_",
    "_056145_",
    "_056148_",
    "_056149_",
    "_056150_",
    "_056151_",
    "_056154_",
    "_056155_",
    "_056158_",
    "_056161_",
    "_056162_",
    "_056163_",
    "_056164_",
    "_056165_",
    "_056166_",
    "_056167_",
    "_056168_",
    "_077357_",
    "_077358_",
    "_077359_",
    "_077360_",
    "_077361_",
    "_077362_",
    "_077363_",
    "_077364_",
    "_077365_",
    "_077366_",
    "_077367_",
    "_077368_",
    "_077369_",
    "_077370_",
    "_077371_",
    "_077372_",
    "_077373_",
    "_077374_",
    "_077375_",
    "_077376_",
    "_077377_",
    "_077378_",
    "_077379_",
    "_077380_",
    "_077381_",
    "_077382_",
    "_077383_",
    "_077384_",
    "_077385_",
    "_077386_",
    "_077387_",
    "_077388_",
    "_077393_",
    "_079638_",
    "_079640_",
    "_079641_",
    "_079642_",
    "_079643_",
    "_079644_",
    "_079645_",
    "_079646_",
    "_079647_",
    "_079648_",
    "_079649_",
    "_079650_",
    "_079651_",
    "_079652_",
    "_079653_",
    "_079654_",
    "_079655_",
    "_079656_",
    "_079657_",
    "_079658_",
    "_079659_",
    "_079660_",
    "_079661_",
    "_079662_",
    "_079663_",
    "_079664_",
    "_079665_",
    "_079666_",
    "_079667_",
    "_079668_",
    "_079669_",
    "_079670_",
    "_079671_",
    "_079672_",
    "_079673_",
    "_079674_",
    "_079675_",
    "_079676_",
    "_079677_",
    "_079678_",
    "_079679_",
    "_079680_",
    "_079681_",
    "_079682_",
    "_079683_",
    "_079684_",
    "_079685_",
    "_079686_",
    "_079687_",
    "_079688_",
    "_079689_",
    "_079690_",
    "_079691_",
    "_079692_",
    "_079693_",
    "_079694_",
    "_079695_",
    "_079696_",
    "_079697_",
    "_079698_",
    "_079699_",
    "_079700_",
    "_079701_",
    "_079702_",
    "_079703_",
    "_079704_",
    "_079705_",
    "_079706_",
    "_079906_",
    "_079907_",
    "_079908_",
    "_079909_",
    "_079910_",
    "_079911_",
    "_079912_",
    "_079913_",
    "_079914_",
    "_079915_",
    "_079916_",
    "_079917_",
    "_079918_",
    "_079919_",
    "_079920_",
    "_079921_",
    "_079922_",
    "_079923_",
    "_079924_",
    "_079925_",
    "_079926_",
    "_079927_",
    "_079928_",
    "_079929_",
    "_079930_",
    "_079931_",
    "_079932_",
    "_079933_",
    "_079934_",
    "_079935_",
    "_079936_",
    "_079937_",
    "_079938_",
    "_080007_",
    "_080008_",
    "_080009_",
    "_080010_",
    "_080011_",
    "_080012_",
    "_080013_",
    "_080014_",
    "_080015_",
    "_080016_",
    "_080017_",
    "_080018_",
    "_080019_",
    "_080020_",
    "_080021_",
    "_080022_",
    "_080023_",
    "_080024_",
    "_080025_",
    "_080026_",
    "_080027_",
    "_080028_",
    "_080029_",
    "_080030_",
    "_080031_",
    "_080032_",
    "_080033_",
    "_080034_",
    "_080035_",
    "_080036_",
    "_080037_",
    "_080038_",
    "_080039_",
    "_080215_",
    "_080216_",
    "_080217_",
    "spare_ring_ff_0",
    "spare_ring_ringff_0",
    "spare_ring_ringff_1",
    "spare_s00_ff_0",
    "spare_s01_ff_0",
    "spare_s02_ff_0",
    "spare_s03_ff_0",
    "spare_s04_ff_0",
    "spare_s05_ff_0",
    "spare_s06_ff_0",
    "spare_s07_ff_0",
    "spare_s08_ff_0",
    "spare_s09_ff_0",
    "spare_s10_ff_0",
    "spare_s11_ff_0",
    "spare_s12_ff_0",
    "spare_s13_ff_0",
    "spare_s14_ff_0",
    "spare_s15_ff_0",
    "spare_s16_ff_0",
    "spare_s17_ff_0",
    "spare_s18_ff_0",
    "spare_s19_ff_0",
    "spare_s20_ff_0",
    "spare_s21_ff_0",
    "spare_s22_ff_0",
]
reason = "the patch replaces the read logic of the REVISION register, whose released cells are left driving nothing and are removed, and each island's spare flip-flop and the ring island's two are clocked from a leaf of their domain's tree, so that a fix can use them without a change of the base layers"
