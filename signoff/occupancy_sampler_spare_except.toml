# Released cells that the spare base's REVISION patch removes, and the spare flip-flops that its clock trees
# gain. Written by scripts/spare_except.py from the spare base stage's log, so the list only changes with
# the patch and the island plan.
[frozen]
except = [
    "_49420_",
    "_49427_",
    "_49431_",
    "_49435_",
    "_49439_",
    "_49442_",
    "_49443_",
    "_49446_",
    "_49447_",
    "_49448_",
    "_57240_",
    "_57241_",
    "_57242_",
    "_57244_",
    "_57245_",
    "_57246_",
    "_57248_",
    "_57250_",
    "_57251_",
    "_57252_",
    "_57253_",
    "_57254_",
    "_57255_",
    "_57256_",
    "_57257_",
    "_57258_",
    "_57259_",
    "_57260_",
    "_57261_",
    "_57262_",
    "_57263_",
    "_57264_",
    "_57265_",
    "_57266_",
    "_57267_",
    "_57268_",
    "_57269_",
    "_57270_",
    "_57271_",
    "_57272_",
    "_57273_",
    "_57274_",
    "_57275_",
    "_57276_",
    "_57277_",
    "_57278_",
    "_57332_",
    "_57333_",
    "_57334_",
    "_57335_",
    "_57336_",
    "_57337_",
    "_57338_",
    "_57339_",
    "_57357_",
    "_57358_",
    "_57359_",
    "_57360_",
    "_57361_",
    "_57362_",
    "_57363_",
    "_57364_",
    "_57417_",
    "_57418_",
    "_57420_",
    "_57421_",
    "_57422_",
    "_57423_",
    "load_slew10401",
    "load_slew9201",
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
    "spare_s23_ff_0",
    "spare_s24_ff_0",
    "spare_s25_ff_0",
    "spare_s26_ff_0",
    "spare_s27_ff_0",
    "spare_s28_ff_0",
    "spare_s29_ff_0",
]
reason = "the patch replaces the read logic of the REVISION register, whose released cells are left driving nothing and are removed, and each island's spare flip-flop and the ring island's two are clocked from a leaf of their domain's tree, so that a fix can use them without a change of the base layers"
