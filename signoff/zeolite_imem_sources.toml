# IR sources of zeolite_imem: every crossing of the top's M9 straps with
# the chip grid above, written from the top's final database by
# flow/zeolite_imem/ir_sources.tcl (make ir-sources-zeolite_imem).
# Die 1324.188 x 146.140 um, grid lines at y 10.0 to 130.0 um.
[power]
sources.VDD = [
  ["M9", 6.816, 10.0],
  ["M9", 6.816, 30.0],
  ["M9", 6.816, 50.0],
  ["M9", 6.816, 70.0],
  ["M9", 6.816, 90.0],
  ["M9", 6.816, 110.0],
  ["M9", 6.816, 130.0],
  ["M9", 28.416, 10.0],
  ["M9", 28.416, 30.0],
  ["M9", 28.416, 50.0],
  ["M9", 28.416, 70.0],
  ["M9", 28.416, 90.0],
  ["M9", 28.416, 110.0],
  ["M9", 28.416, 130.0],
  ["M9", 50.016, 10.0],
  ["M9", 50.016, 30.0],
  ["M9", 50.016, 50.0],
  ["M9", 50.016, 70.0],
  ["M9", 50.016, 90.0],
  ["M9", 50.016, 110.0],
  ["M9", 50.016, 130.0],
  ["M9", 71.616, 10.0],
  ["M9", 71.616, 30.0],
  ["M9", 71.616, 50.0],
  ["M9", 71.616, 70.0],
  ["M9", 71.616, 90.0],
  ["M9", 71.616, 110.0],
  ["M9", 71.616, 130.0],
  ["M9", 93.216, 10.0],
  ["M9", 93.216, 30.0],
  ["M9", 93.216, 50.0],
  ["M9", 93.216, 70.0],
  ["M9", 93.216, 90.0],
  ["M9", 93.216, 110.0],
  ["M9", 93.216, 130.0],
  ["M9", 114.816, 10.0],
  ["M9", 114.816, 30.0],
  ["M9", 114.816, 50.0],
  ["M9", 114.816, 70.0],
  ["M9", 114.816, 90.0],
  ["M9", 114.816, 110.0],
  ["M9", 114.816, 130.0],
  ["M9", 136.416, 10.0],
  ["M9", 136.416, 30.0],
  ["M9", 136.416, 50.0],
  ["M9", 136.416, 70.0],
  ["M9", 136.416, 90.0],
  ["M9", 136.416, 110.0],
  ["M9", 136.416, 130.0],
  ["M9", 158.016, 10.0],
  ["M9", 158.016, 30.0],
  ["M9", 158.016, 50.0],
  ["M9", 158.016, 70.0],
  ["M9", 158.016, 90.0],
  ["M9", 158.016, 110.0],
  ["M9", 158.016, 130.0],
  ["M9", 179.616, 10.0],
  ["M9", 179.616, 30.0],
  ["M9", 179.616, 50.0],
  ["M9", 179.616, 70.0],
  ["M9", 179.616, 90.0],
  ["M9", 179.616, 110.0],
  ["M9", 179.616, 130.0],
  ["M9", 201.216, 10.0],
  ["M9", 201.216, 30.0],
  ["M9", 201.216, 50.0],
  ["M9", 201.216, 70.0],
  ["M9", 201.216, 90.0],
  ["M9", 201.216, 110.0],
  ["M9", 201.216, 130.0],
  ["M9", 222.816, 10.0],
  ["M9", 222.816, 30.0],
  ["M9", 222.816, 50.0],
  ["M9", 222.816, 70.0],
  ["M9", 222.816, 90.0],
  ["M9", 222.816, 110.0],
  ["M9", 222.816, 130.0],
  ["M9", 244.416, 10.0],
  ["M9", 244.416, 30.0],
  ["M9", 244.416, 50.0],
  ["M9", 244.416, 70.0],
  ["M9", 244.416, 90.0],
  ["M9", 244.416, 110.0],
  ["M9", 244.416, 130.0],
  ["M9", 266.016, 10.0],
  ["M9", 266.016, 30.0],
  ["M9", 266.016, 50.0],
  ["M9", 266.016, 70.0],
  ["M9", 266.016, 90.0],
  ["M9", 266.016, 110.0],
  ["M9", 266.016, 130.0],
  ["M9", 287.616, 10.0],
  ["M9", 287.616, 30.0],
  ["M9", 287.616, 50.0],
  ["M9", 287.616, 70.0],
  ["M9", 287.616, 90.0],
  ["M9", 287.616, 110.0],
  ["M9", 287.616, 130.0],
  ["M9", 309.216, 10.0],
  ["M9", 309.216, 30.0],
  ["M9", 309.216, 50.0],
  ["M9", 309.216, 70.0],
  ["M9", 309.216, 90.0],
  ["M9", 309.216, 110.0],
  ["M9", 309.216, 130.0],
  ["M9", 330.816, 10.0],
  ["M9", 330.816, 30.0],
  ["M9", 330.816, 50.0],
  ["M9", 330.816, 70.0],
  ["M9", 330.816, 90.0],
  ["M9", 330.816, 110.0],
  ["M9", 330.816, 130.0],
  ["M9", 352.416, 10.0],
  ["M9", 352.416, 30.0],
  ["M9", 352.416, 50.0],
  ["M9", 352.416, 70.0],
  ["M9", 352.416, 90.0],
  ["M9", 352.416, 110.0],
  ["M9", 352.416, 130.0],
  ["M9", 374.016, 10.0],
  ["M9", 374.016, 30.0],
  ["M9", 374.016, 50.0],
  ["M9", 374.016, 70.0],
  ["M9", 374.016, 90.0],
  ["M9", 374.016, 110.0],
  ["M9", 374.016, 130.0],
  ["M9", 395.616, 10.0],
  ["M9", 395.616, 30.0],
  ["M9", 395.616, 50.0],
  ["M9", 395.616, 70.0],
  ["M9", 395.616, 90.0],
  ["M9", 395.616, 110.0],
  ["M9", 395.616, 130.0],
  ["M9", 417.216, 10.0],
  ["M9", 417.216, 30.0],
  ["M9", 417.216, 50.0],
  ["M9", 417.216, 70.0],
  ["M9", 417.216, 90.0],
  ["M9", 417.216, 110.0],
  ["M9", 417.216, 130.0],
  ["M9", 438.816, 10.0],
  ["M9", 438.816, 30.0],
  ["M9", 438.816, 50.0],
  ["M9", 438.816, 70.0],
  ["M9", 438.816, 90.0],
  ["M9", 438.816, 110.0],
  ["M9", 438.816, 130.0],
  ["M9", 460.416, 10.0],
  ["M9", 460.416, 30.0],
  ["M9", 460.416, 50.0],
  ["M9", 460.416, 70.0],
  ["M9", 460.416, 90.0],
  ["M9", 460.416, 110.0],
  ["M9", 460.416, 130.0],
  ["M9", 482.016, 10.0],
  ["M9", 482.016, 30.0],
  ["M9", 482.016, 50.0],
  ["M9", 482.016, 70.0],
  ["M9", 482.016, 90.0],
  ["M9", 482.016, 110.0],
  ["M9", 482.016, 130.0],
  ["M9", 503.616, 10.0],
  ["M9", 503.616, 30.0],
  ["M9", 503.616, 50.0],
  ["M9", 503.616, 70.0],
  ["M9", 503.616, 90.0],
  ["M9", 503.616, 110.0],
  ["M9", 503.616, 130.0],
  ["M9", 525.216, 10.0],
  ["M9", 525.216, 30.0],
  ["M9", 525.216, 50.0],
  ["M9", 525.216, 70.0],
  ["M9", 525.216, 90.0],
  ["M9", 525.216, 110.0],
  ["M9", 525.216, 130.0],
  ["M9", 546.816, 10.0],
  ["M9", 546.816, 30.0],
  ["M9", 546.816, 50.0],
  ["M9", 546.816, 70.0],
  ["M9", 546.816, 90.0],
  ["M9", 546.816, 110.0],
  ["M9", 546.816, 130.0],
  ["M9", 568.416, 10.0],
  ["M9", 568.416, 30.0],
  ["M9", 568.416, 50.0],
  ["M9", 568.416, 70.0],
  ["M9", 568.416, 90.0],
  ["M9", 568.416, 110.0],
  ["M9", 568.416, 130.0],
  ["M9", 590.016, 10.0],
  ["M9", 590.016, 30.0],
  ["M9", 590.016, 50.0],
  ["M9", 590.016, 70.0],
  ["M9", 590.016, 90.0],
  ["M9", 590.016, 110.0],
  ["M9", 590.016, 130.0],
  ["M9", 611.616, 10.0],
  ["M9", 611.616, 30.0],
  ["M9", 611.616, 50.0],
  ["M9", 611.616, 70.0],
  ["M9", 611.616, 90.0],
  ["M9", 611.616, 110.0],
  ["M9", 611.616, 130.0],
  ["M9", 633.216, 10.0],
  ["M9", 633.216, 30.0],
  ["M9", 633.216, 50.0],
  ["M9", 633.216, 70.0],
  ["M9", 633.216, 90.0],
  ["M9", 633.216, 110.0],
  ["M9", 633.216, 130.0],
  ["M9", 654.816, 10.0],
  ["M9", 654.816, 30.0],
  ["M9", 654.816, 50.0],
  ["M9", 654.816, 70.0],
  ["M9", 654.816, 90.0],
  ["M9", 654.816, 110.0],
  ["M9", 654.816, 130.0],
  ["M9", 676.416, 10.0],
  ["M9", 676.416, 30.0],
  ["M9", 676.416, 50.0],
  ["M9", 676.416, 70.0],
  ["M9", 676.416, 90.0],
  ["M9", 676.416, 110.0],
  ["M9", 676.416, 130.0],
  ["M9", 698.016, 10.0],
  ["M9", 698.016, 30.0],
  ["M9", 698.016, 50.0],
  ["M9", 698.016, 70.0],
  ["M9", 698.016, 90.0],
  ["M9", 698.016, 110.0],
  ["M9", 698.016, 130.0],
  ["M9", 719.616, 10.0],
  ["M9", 719.616, 30.0],
  ["M9", 719.616, 50.0],
  ["M9", 719.616, 70.0],
  ["M9", 719.616, 90.0],
  ["M9", 719.616, 110.0],
  ["M9", 719.616, 130.0],
  ["M9", 741.216, 10.0],
  ["M9", 741.216, 30.0],
  ["M9", 741.216, 50.0],
  ["M9", 741.216, 70.0],
  ["M9", 741.216, 90.0],
  ["M9", 741.216, 110.0],
  ["M9", 741.216, 130.0],
  ["M9", 762.816, 10.0],
  ["M9", 762.816, 30.0],
  ["M9", 762.816, 50.0],
  ["M9", 762.816, 70.0],
  ["M9", 762.816, 90.0],
  ["M9", 762.816, 110.0],
  ["M9", 762.816, 130.0],
  ["M9", 784.416, 10.0],
  ["M9", 784.416, 30.0],
  ["M9", 784.416, 50.0],
  ["M9", 784.416, 70.0],
  ["M9", 784.416, 90.0],
  ["M9", 784.416, 110.0],
  ["M9", 784.416, 130.0],
  ["M9", 806.016, 10.0],
  ["M9", 806.016, 30.0],
  ["M9", 806.016, 50.0],
  ["M9", 806.016, 70.0],
  ["M9", 806.016, 90.0],
  ["M9", 806.016, 110.0],
  ["M9", 806.016, 130.0],
  ["M9", 827.616, 10.0],
  ["M9", 827.616, 30.0],
  ["M9", 827.616, 50.0],
  ["M9", 827.616, 70.0],
  ["M9", 827.616, 90.0],
  ["M9", 827.616, 110.0],
  ["M9", 827.616, 130.0],
  ["M9", 849.216, 10.0],
  ["M9", 849.216, 30.0],
  ["M9", 849.216, 50.0],
  ["M9", 849.216, 70.0],
  ["M9", 849.216, 90.0],
  ["M9", 849.216, 110.0],
  ["M9", 849.216, 130.0],
  ["M9", 870.816, 10.0],
  ["M9", 870.816, 30.0],
  ["M9", 870.816, 50.0],
  ["M9", 870.816, 70.0],
  ["M9", 870.816, 90.0],
  ["M9", 870.816, 110.0],
  ["M9", 870.816, 130.0],
  ["M9", 892.416, 10.0],
  ["M9", 892.416, 30.0],
  ["M9", 892.416, 50.0],
  ["M9", 892.416, 70.0],
  ["M9", 892.416, 90.0],
  ["M9", 892.416, 110.0],
  ["M9", 892.416, 130.0],
  ["M9", 914.016, 10.0],
  ["M9", 914.016, 30.0],
  ["M9", 914.016, 50.0],
  ["M9", 914.016, 70.0],
  ["M9", 914.016, 90.0],
  ["M9", 914.016, 110.0],
  ["M9", 914.016, 130.0],
  ["M9", 935.616, 10.0],
  ["M9", 935.616, 30.0],
  ["M9", 935.616, 50.0],
  ["M9", 935.616, 70.0],
  ["M9", 935.616, 90.0],
  ["M9", 935.616, 110.0],
  ["M9", 935.616, 130.0],
  ["M9", 957.216, 10.0],
  ["M9", 957.216, 30.0],
  ["M9", 957.216, 50.0],
  ["M9", 957.216, 70.0],
  ["M9", 957.216, 90.0],
  ["M9", 957.216, 110.0],
  ["M9", 957.216, 130.0],
  ["M9", 978.816, 10.0],
  ["M9", 978.816, 30.0],
  ["M9", 978.816, 50.0],
  ["M9", 978.816, 70.0],
  ["M9", 978.816, 90.0],
  ["M9", 978.816, 110.0],
  ["M9", 978.816, 130.0],
  ["M9", 1000.416, 10.0],
  ["M9", 1000.416, 30.0],
  ["M9", 1000.416, 50.0],
  ["M9", 1000.416, 70.0],
  ["M9", 1000.416, 90.0],
  ["M9", 1000.416, 110.0],
  ["M9", 1000.416, 130.0],
  ["M9", 1022.016, 10.0],
  ["M9", 1022.016, 30.0],
  ["M9", 1022.016, 50.0],
  ["M9", 1022.016, 70.0],
  ["M9", 1022.016, 90.0],
  ["M9", 1022.016, 110.0],
  ["M9", 1022.016, 130.0],
  ["M9", 1043.616, 10.0],
  ["M9", 1043.616, 30.0],
  ["M9", 1043.616, 50.0],
  ["M9", 1043.616, 70.0],
  ["M9", 1043.616, 90.0],
  ["M9", 1043.616, 110.0],
  ["M9", 1043.616, 130.0],
  ["M9", 1065.216, 10.0],
  ["M9", 1065.216, 30.0],
  ["M9", 1065.216, 50.0],
  ["M9", 1065.216, 70.0],
  ["M9", 1065.216, 90.0],
  ["M9", 1065.216, 110.0],
  ["M9", 1065.216, 130.0],
  ["M9", 1086.816, 10.0],
  ["M9", 1086.816, 30.0],
  ["M9", 1086.816, 50.0],
  ["M9", 1086.816, 70.0],
  ["M9", 1086.816, 90.0],
  ["M9", 1086.816, 110.0],
  ["M9", 1086.816, 130.0],
  ["M9", 1108.416, 10.0],
  ["M9", 1108.416, 30.0],
  ["M9", 1108.416, 50.0],
  ["M9", 1108.416, 70.0],
  ["M9", 1108.416, 90.0],
  ["M9", 1108.416, 110.0],
  ["M9", 1108.416, 130.0],
  ["M9", 1130.016, 10.0],
  ["M9", 1130.016, 30.0],
  ["M9", 1130.016, 50.0],
  ["M9", 1130.016, 70.0],
  ["M9", 1130.016, 90.0],
  ["M9", 1130.016, 110.0],
  ["M9", 1130.016, 130.0],
  ["M9", 1151.616, 10.0],
  ["M9", 1151.616, 30.0],
  ["M9", 1151.616, 50.0],
  ["M9", 1151.616, 70.0],
  ["M9", 1151.616, 90.0],
  ["M9", 1151.616, 110.0],
  ["M9", 1151.616, 130.0],
  ["M9", 1173.216, 10.0],
  ["M9", 1173.216, 30.0],
  ["M9", 1173.216, 50.0],
  ["M9", 1173.216, 70.0],
  ["M9", 1173.216, 90.0],
  ["M9", 1173.216, 110.0],
  ["M9", 1173.216, 130.0],
  ["M9", 1194.816, 10.0],
  ["M9", 1194.816, 30.0],
  ["M9", 1194.816, 50.0],
  ["M9", 1194.816, 70.0],
  ["M9", 1194.816, 90.0],
  ["M9", 1194.816, 110.0],
  ["M9", 1194.816, 130.0],
  ["M9", 1216.416, 10.0],
  ["M9", 1216.416, 30.0],
  ["M9", 1216.416, 50.0],
  ["M9", 1216.416, 70.0],
  ["M9", 1216.416, 90.0],
  ["M9", 1216.416, 110.0],
  ["M9", 1216.416, 130.0],
  ["M9", 1238.016, 10.0],
  ["M9", 1238.016, 30.0],
  ["M9", 1238.016, 50.0],
  ["M9", 1238.016, 70.0],
  ["M9", 1238.016, 90.0],
  ["M9", 1238.016, 110.0],
  ["M9", 1238.016, 130.0],
  ["M9", 1259.616, 10.0],
  ["M9", 1259.616, 30.0],
  ["M9", 1259.616, 50.0],
  ["M9", 1259.616, 70.0],
  ["M9", 1259.616, 90.0],
  ["M9", 1259.616, 110.0],
  ["M9", 1259.616, 130.0],
  ["M9", 1281.216, 10.0],
  ["M9", 1281.216, 30.0],
  ["M9", 1281.216, 50.0],
  ["M9", 1281.216, 70.0],
  ["M9", 1281.216, 90.0],
  ["M9", 1281.216, 110.0],
  ["M9", 1281.216, 130.0],
  ["M9", 1302.816, 10.0],
  ["M9", 1302.816, 30.0],
  ["M9", 1302.816, 50.0],
  ["M9", 1302.816, 70.0],
  ["M9", 1302.816, 90.0],
  ["M9", 1302.816, 110.0],
  ["M9", 1302.816, 130.0],
]
sources.VSS = [
  ["M9", 4.216, 10.0],
  ["M9", 4.216, 30.0],
  ["M9", 4.216, 50.0],
  ["M9", 4.216, 70.0],
  ["M9", 4.216, 90.0],
  ["M9", 4.216, 110.0],
  ["M9", 4.216, 130.0],
  ["M9", 25.816, 10.0],
  ["M9", 25.816, 30.0],
  ["M9", 25.816, 50.0],
  ["M9", 25.816, 70.0],
  ["M9", 25.816, 90.0],
  ["M9", 25.816, 110.0],
  ["M9", 25.816, 130.0],
  ["M9", 47.416, 10.0],
  ["M9", 47.416, 30.0],
  ["M9", 47.416, 50.0],
  ["M9", 47.416, 70.0],
  ["M9", 47.416, 90.0],
  ["M9", 47.416, 110.0],
  ["M9", 47.416, 130.0],
  ["M9", 69.016, 10.0],
  ["M9", 69.016, 30.0],
  ["M9", 69.016, 50.0],
  ["M9", 69.016, 70.0],
  ["M9", 69.016, 90.0],
  ["M9", 69.016, 110.0],
  ["M9", 69.016, 130.0],
  ["M9", 90.616, 10.0],
  ["M9", 90.616, 30.0],
  ["M9", 90.616, 50.0],
  ["M9", 90.616, 70.0],
  ["M9", 90.616, 90.0],
  ["M9", 90.616, 110.0],
  ["M9", 90.616, 130.0],
  ["M9", 112.216, 10.0],
  ["M9", 112.216, 30.0],
  ["M9", 112.216, 50.0],
  ["M9", 112.216, 70.0],
  ["M9", 112.216, 90.0],
  ["M9", 112.216, 110.0],
  ["M9", 112.216, 130.0],
  ["M9", 133.816, 10.0],
  ["M9", 133.816, 30.0],
  ["M9", 133.816, 50.0],
  ["M9", 133.816, 70.0],
  ["M9", 133.816, 90.0],
  ["M9", 133.816, 110.0],
  ["M9", 133.816, 130.0],
  ["M9", 155.416, 10.0],
  ["M9", 155.416, 30.0],
  ["M9", 155.416, 50.0],
  ["M9", 155.416, 70.0],
  ["M9", 155.416, 90.0],
  ["M9", 155.416, 110.0],
  ["M9", 155.416, 130.0],
  ["M9", 177.016, 10.0],
  ["M9", 177.016, 30.0],
  ["M9", 177.016, 50.0],
  ["M9", 177.016, 70.0],
  ["M9", 177.016, 90.0],
  ["M9", 177.016, 110.0],
  ["M9", 177.016, 130.0],
  ["M9", 198.616, 10.0],
  ["M9", 198.616, 30.0],
  ["M9", 198.616, 50.0],
  ["M9", 198.616, 70.0],
  ["M9", 198.616, 90.0],
  ["M9", 198.616, 110.0],
  ["M9", 198.616, 130.0],
  ["M9", 220.216, 10.0],
  ["M9", 220.216, 30.0],
  ["M9", 220.216, 50.0],
  ["M9", 220.216, 70.0],
  ["M9", 220.216, 90.0],
  ["M9", 220.216, 110.0],
  ["M9", 220.216, 130.0],
  ["M9", 241.816, 10.0],
  ["M9", 241.816, 30.0],
  ["M9", 241.816, 50.0],
  ["M9", 241.816, 70.0],
  ["M9", 241.816, 90.0],
  ["M9", 241.816, 110.0],
  ["M9", 241.816, 130.0],
  ["M9", 263.416, 10.0],
  ["M9", 263.416, 30.0],
  ["M9", 263.416, 50.0],
  ["M9", 263.416, 70.0],
  ["M9", 263.416, 90.0],
  ["M9", 263.416, 110.0],
  ["M9", 263.416, 130.0],
  ["M9", 285.016, 10.0],
  ["M9", 285.016, 30.0],
  ["M9", 285.016, 50.0],
  ["M9", 285.016, 70.0],
  ["M9", 285.016, 90.0],
  ["M9", 285.016, 110.0],
  ["M9", 285.016, 130.0],
  ["M9", 306.616, 10.0],
  ["M9", 306.616, 30.0],
  ["M9", 306.616, 50.0],
  ["M9", 306.616, 70.0],
  ["M9", 306.616, 90.0],
  ["M9", 306.616, 110.0],
  ["M9", 306.616, 130.0],
  ["M9", 328.216, 10.0],
  ["M9", 328.216, 30.0],
  ["M9", 328.216, 50.0],
  ["M9", 328.216, 70.0],
  ["M9", 328.216, 90.0],
  ["M9", 328.216, 110.0],
  ["M9", 328.216, 130.0],
  ["M9", 349.816, 10.0],
  ["M9", 349.816, 30.0],
  ["M9", 349.816, 50.0],
  ["M9", 349.816, 70.0],
  ["M9", 349.816, 90.0],
  ["M9", 349.816, 110.0],
  ["M9", 349.816, 130.0],
  ["M9", 371.416, 10.0],
  ["M9", 371.416, 30.0],
  ["M9", 371.416, 50.0],
  ["M9", 371.416, 70.0],
  ["M9", 371.416, 90.0],
  ["M9", 371.416, 110.0],
  ["M9", 371.416, 130.0],
  ["M9", 393.016, 10.0],
  ["M9", 393.016, 30.0],
  ["M9", 393.016, 50.0],
  ["M9", 393.016, 70.0],
  ["M9", 393.016, 90.0],
  ["M9", 393.016, 110.0],
  ["M9", 393.016, 130.0],
  ["M9", 414.616, 10.0],
  ["M9", 414.616, 30.0],
  ["M9", 414.616, 50.0],
  ["M9", 414.616, 70.0],
  ["M9", 414.616, 90.0],
  ["M9", 414.616, 110.0],
  ["M9", 414.616, 130.0],
  ["M9", 436.216, 10.0],
  ["M9", 436.216, 30.0],
  ["M9", 436.216, 50.0],
  ["M9", 436.216, 70.0],
  ["M9", 436.216, 90.0],
  ["M9", 436.216, 110.0],
  ["M9", 436.216, 130.0],
  ["M9", 457.816, 10.0],
  ["M9", 457.816, 30.0],
  ["M9", 457.816, 50.0],
  ["M9", 457.816, 70.0],
  ["M9", 457.816, 90.0],
  ["M9", 457.816, 110.0],
  ["M9", 457.816, 130.0],
  ["M9", 479.416, 10.0],
  ["M9", 479.416, 30.0],
  ["M9", 479.416, 50.0],
  ["M9", 479.416, 70.0],
  ["M9", 479.416, 90.0],
  ["M9", 479.416, 110.0],
  ["M9", 479.416, 130.0],
  ["M9", 501.016, 10.0],
  ["M9", 501.016, 30.0],
  ["M9", 501.016, 50.0],
  ["M9", 501.016, 70.0],
  ["M9", 501.016, 90.0],
  ["M9", 501.016, 110.0],
  ["M9", 501.016, 130.0],
  ["M9", 522.616, 10.0],
  ["M9", 522.616, 30.0],
  ["M9", 522.616, 50.0],
  ["M9", 522.616, 70.0],
  ["M9", 522.616, 90.0],
  ["M9", 522.616, 110.0],
  ["M9", 522.616, 130.0],
  ["M9", 544.216, 10.0],
  ["M9", 544.216, 30.0],
  ["M9", 544.216, 50.0],
  ["M9", 544.216, 70.0],
  ["M9", 544.216, 90.0],
  ["M9", 544.216, 110.0],
  ["M9", 544.216, 130.0],
  ["M9", 565.816, 10.0],
  ["M9", 565.816, 30.0],
  ["M9", 565.816, 50.0],
  ["M9", 565.816, 70.0],
  ["M9", 565.816, 90.0],
  ["M9", 565.816, 110.0],
  ["M9", 565.816, 130.0],
  ["M9", 587.416, 10.0],
  ["M9", 587.416, 30.0],
  ["M9", 587.416, 50.0],
  ["M9", 587.416, 70.0],
  ["M9", 587.416, 90.0],
  ["M9", 587.416, 110.0],
  ["M9", 587.416, 130.0],
  ["M9", 609.016, 10.0],
  ["M9", 609.016, 30.0],
  ["M9", 609.016, 50.0],
  ["M9", 609.016, 70.0],
  ["M9", 609.016, 90.0],
  ["M9", 609.016, 110.0],
  ["M9", 609.016, 130.0],
  ["M9", 630.616, 10.0],
  ["M9", 630.616, 30.0],
  ["M9", 630.616, 50.0],
  ["M9", 630.616, 70.0],
  ["M9", 630.616, 90.0],
  ["M9", 630.616, 110.0],
  ["M9", 630.616, 130.0],
  ["M9", 652.216, 10.0],
  ["M9", 652.216, 30.0],
  ["M9", 652.216, 50.0],
  ["M9", 652.216, 70.0],
  ["M9", 652.216, 90.0],
  ["M9", 652.216, 110.0],
  ["M9", 652.216, 130.0],
  ["M9", 673.816, 10.0],
  ["M9", 673.816, 30.0],
  ["M9", 673.816, 50.0],
  ["M9", 673.816, 70.0],
  ["M9", 673.816, 90.0],
  ["M9", 673.816, 110.0],
  ["M9", 673.816, 130.0],
  ["M9", 695.416, 10.0],
  ["M9", 695.416, 30.0],
  ["M9", 695.416, 50.0],
  ["M9", 695.416, 70.0],
  ["M9", 695.416, 90.0],
  ["M9", 695.416, 110.0],
  ["M9", 695.416, 130.0],
  ["M9", 717.016, 10.0],
  ["M9", 717.016, 30.0],
  ["M9", 717.016, 50.0],
  ["M9", 717.016, 70.0],
  ["M9", 717.016, 90.0],
  ["M9", 717.016, 110.0],
  ["M9", 717.016, 130.0],
  ["M9", 738.616, 10.0],
  ["M9", 738.616, 30.0],
  ["M9", 738.616, 50.0],
  ["M9", 738.616, 70.0],
  ["M9", 738.616, 90.0],
  ["M9", 738.616, 110.0],
  ["M9", 738.616, 130.0],
  ["M9", 760.216, 10.0],
  ["M9", 760.216, 30.0],
  ["M9", 760.216, 50.0],
  ["M9", 760.216, 70.0],
  ["M9", 760.216, 90.0],
  ["M9", 760.216, 110.0],
  ["M9", 760.216, 130.0],
  ["M9", 781.816, 10.0],
  ["M9", 781.816, 30.0],
  ["M9", 781.816, 50.0],
  ["M9", 781.816, 70.0],
  ["M9", 781.816, 90.0],
  ["M9", 781.816, 110.0],
  ["M9", 781.816, 130.0],
  ["M9", 803.416, 10.0],
  ["M9", 803.416, 30.0],
  ["M9", 803.416, 50.0],
  ["M9", 803.416, 70.0],
  ["M9", 803.416, 90.0],
  ["M9", 803.416, 110.0],
  ["M9", 803.416, 130.0],
  ["M9", 825.016, 10.0],
  ["M9", 825.016, 30.0],
  ["M9", 825.016, 50.0],
  ["M9", 825.016, 70.0],
  ["M9", 825.016, 90.0],
  ["M9", 825.016, 110.0],
  ["M9", 825.016, 130.0],
  ["M9", 846.616, 10.0],
  ["M9", 846.616, 30.0],
  ["M9", 846.616, 50.0],
  ["M9", 846.616, 70.0],
  ["M9", 846.616, 90.0],
  ["M9", 846.616, 110.0],
  ["M9", 846.616, 130.0],
  ["M9", 868.216, 10.0],
  ["M9", 868.216, 30.0],
  ["M9", 868.216, 50.0],
  ["M9", 868.216, 70.0],
  ["M9", 868.216, 90.0],
  ["M9", 868.216, 110.0],
  ["M9", 868.216, 130.0],
  ["M9", 889.816, 10.0],
  ["M9", 889.816, 30.0],
  ["M9", 889.816, 50.0],
  ["M9", 889.816, 70.0],
  ["M9", 889.816, 90.0],
  ["M9", 889.816, 110.0],
  ["M9", 889.816, 130.0],
  ["M9", 911.416, 10.0],
  ["M9", 911.416, 30.0],
  ["M9", 911.416, 50.0],
  ["M9", 911.416, 70.0],
  ["M9", 911.416, 90.0],
  ["M9", 911.416, 110.0],
  ["M9", 911.416, 130.0],
  ["M9", 933.016, 10.0],
  ["M9", 933.016, 30.0],
  ["M9", 933.016, 50.0],
  ["M9", 933.016, 70.0],
  ["M9", 933.016, 90.0],
  ["M9", 933.016, 110.0],
  ["M9", 933.016, 130.0],
  ["M9", 954.616, 10.0],
  ["M9", 954.616, 30.0],
  ["M9", 954.616, 50.0],
  ["M9", 954.616, 70.0],
  ["M9", 954.616, 90.0],
  ["M9", 954.616, 110.0],
  ["M9", 954.616, 130.0],
  ["M9", 976.216, 10.0],
  ["M9", 976.216, 30.0],
  ["M9", 976.216, 50.0],
  ["M9", 976.216, 70.0],
  ["M9", 976.216, 90.0],
  ["M9", 976.216, 110.0],
  ["M9", 976.216, 130.0],
  ["M9", 997.816, 10.0],
  ["M9", 997.816, 30.0],
  ["M9", 997.816, 50.0],
  ["M9", 997.816, 70.0],
  ["M9", 997.816, 90.0],
  ["M9", 997.816, 110.0],
  ["M9", 997.816, 130.0],
  ["M9", 1019.416, 10.0],
  ["M9", 1019.416, 30.0],
  ["M9", 1019.416, 50.0],
  ["M9", 1019.416, 70.0],
  ["M9", 1019.416, 90.0],
  ["M9", 1019.416, 110.0],
  ["M9", 1019.416, 130.0],
  ["M9", 1041.016, 10.0],
  ["M9", 1041.016, 30.0],
  ["M9", 1041.016, 50.0],
  ["M9", 1041.016, 70.0],
  ["M9", 1041.016, 90.0],
  ["M9", 1041.016, 110.0],
  ["M9", 1041.016, 130.0],
  ["M9", 1062.616, 10.0],
  ["M9", 1062.616, 30.0],
  ["M9", 1062.616, 50.0],
  ["M9", 1062.616, 70.0],
  ["M9", 1062.616, 90.0],
  ["M9", 1062.616, 110.0],
  ["M9", 1062.616, 130.0],
  ["M9", 1084.216, 10.0],
  ["M9", 1084.216, 30.0],
  ["M9", 1084.216, 50.0],
  ["M9", 1084.216, 70.0],
  ["M9", 1084.216, 90.0],
  ["M9", 1084.216, 110.0],
  ["M9", 1084.216, 130.0],
  ["M9", 1105.816, 10.0],
  ["M9", 1105.816, 30.0],
  ["M9", 1105.816, 50.0],
  ["M9", 1105.816, 70.0],
  ["M9", 1105.816, 90.0],
  ["M9", 1105.816, 110.0],
  ["M9", 1105.816, 130.0],
  ["M9", 1127.416, 10.0],
  ["M9", 1127.416, 30.0],
  ["M9", 1127.416, 50.0],
  ["M9", 1127.416, 70.0],
  ["M9", 1127.416, 90.0],
  ["M9", 1127.416, 110.0],
  ["M9", 1127.416, 130.0],
  ["M9", 1149.016, 10.0],
  ["M9", 1149.016, 30.0],
  ["M9", 1149.016, 50.0],
  ["M9", 1149.016, 70.0],
  ["M9", 1149.016, 90.0],
  ["M9", 1149.016, 110.0],
  ["M9", 1149.016, 130.0],
  ["M9", 1170.616, 10.0],
  ["M9", 1170.616, 30.0],
  ["M9", 1170.616, 50.0],
  ["M9", 1170.616, 70.0],
  ["M9", 1170.616, 90.0],
  ["M9", 1170.616, 110.0],
  ["M9", 1170.616, 130.0],
  ["M9", 1192.216, 10.0],
  ["M9", 1192.216, 30.0],
  ["M9", 1192.216, 50.0],
  ["M9", 1192.216, 70.0],
  ["M9", 1192.216, 90.0],
  ["M9", 1192.216, 110.0],
  ["M9", 1192.216, 130.0],
  ["M9", 1213.816, 10.0],
  ["M9", 1213.816, 30.0],
  ["M9", 1213.816, 50.0],
  ["M9", 1213.816, 70.0],
  ["M9", 1213.816, 90.0],
  ["M9", 1213.816, 110.0],
  ["M9", 1213.816, 130.0],
  ["M9", 1235.416, 10.0],
  ["M9", 1235.416, 30.0],
  ["M9", 1235.416, 50.0],
  ["M9", 1235.416, 70.0],
  ["M9", 1235.416, 90.0],
  ["M9", 1235.416, 110.0],
  ["M9", 1235.416, 130.0],
  ["M9", 1257.016, 10.0],
  ["M9", 1257.016, 30.0],
  ["M9", 1257.016, 50.0],
  ["M9", 1257.016, 70.0],
  ["M9", 1257.016, 90.0],
  ["M9", 1257.016, 110.0],
  ["M9", 1257.016, 130.0],
  ["M9", 1278.616, 10.0],
  ["M9", 1278.616, 30.0],
  ["M9", 1278.616, 50.0],
  ["M9", 1278.616, 70.0],
  ["M9", 1278.616, 90.0],
  ["M9", 1278.616, 110.0],
  ["M9", 1278.616, 130.0],
  ["M9", 1300.216, 10.0],
  ["M9", 1300.216, 30.0],
  ["M9", 1300.216, 50.0],
  ["M9", 1300.216, 70.0],
  ["M9", 1300.216, 90.0],
  ["M9", 1300.216, 110.0],
  ["M9", 1300.216, 130.0],
  ["M9", 1321.816, 10.0],
  ["M9", 1321.816, 30.0],
  ["M9", 1321.816, 50.0],
  ["M9", 1321.816, 70.0],
  ["M9", 1321.816, 90.0],
  ["M9", 1321.816, 110.0],
  ["M9", 1321.816, 130.0],
]
