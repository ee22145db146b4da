# Written by flow/mdet_top/power.tcl from the bump grid
[power]
sources.VDD = [["M9", 15.504, 26.960], ["M9", 15.504, 32.960], ["M9", 15.504, 38.960], ["M9", 15.504, 106.960], ["M9", 15.504, 112.960], ["M9", 15.504, 118.960], ["M9", 15.504, 186.960], ["M9", 15.504, 192.960], ["M9", 15.504, 198.960], ["M9", 15.504, 266.960], ["M9", 15.504, 272.960], ["M9", 15.504, 278.960], ["M9", 15.504, 346.960], ["M9", 15.504, 352.960], ["M9", 15.504, 358.960], ["M9", 15.504, 426.960], ["M9", 15.504, 432.960], ["M9", 15.504, 438.960], ["M9", 15.504, 506.960], ["M9", 15.504, 512.960], ["M9", 15.504, 518.960], ["M9", 15.504, 586.960], ["M9", 15.504, 592.960], ["M9", 15.504, 598.960], ["M9", 15.504, 666.960], ["M9", 15.504, 672.960], ["M9", 15.504, 678.960], ["M9", 15.504, 746.960], ["M9", 15.504, 752.960], ["M9", 15.504, 758.960], ["M9", 15.504, 826.960], ["M9", 15.504, 832.960], ["M9", 15.504, 838.960], ["M9", 15.504, 906.960], ["M9", 15.504, 912.960], ["M9", 15.504, 918.960], ["M9", 15.504, 986.960], ["M9", 15.504, 992.960], ["M9", 15.504, 998.960], ["M9", 15.504, 1066.960], ["M9", 15.504, 1072.960], ["M9", 15.504, 1078.960], ["M9", 55.504, 66.960], ["M9", 55.504, 72.960], ["M9", 55.504, 78.960], ["M9", 55.504, 146.960], ["M9", 55.504, 152.960], ["M9", 55.504, 158.960], ["M9", 55.504, 226.960], ["M9", 55.504, 232.960], ["M9", 55.504, 238.960], ["M9", 55.504, 306.960], ["M9", 55.504, 312.960], ["M9", 55.504, 318.960], ["M9", 55.504, 386.960], ["M9", 55.504, 392.960], ["M9", 55.504, 398.960], ["M9", 55.504, 466.960], ["M9", 55.504, 472.960], ["M9", 55.504, 478.960], ["M9", 55.504, 546.960], ["M9", 55.504, 552.960], ["M9", 55.504, 558.960], ["M9", 55.504, 626.960], ["M9", 55.504, 632.960], ["M9", 55.504, 638.960], ["M9", 55.504, 706.960], ["M9", 55.504, 712.960], ["M9", 55.504, 718.960], ["M9", 55.504, 786.960], ["M9", 55.504, 792.960], ["M9", 55.504, 798.960], ["M9", 55.504, 866.960], ["M9", 55.504, 872.960], ["M9", 55.504, 878.960], ["M9", 55.504, 946.960], ["M9", 55.504, 952.960], ["M9", 55.504, 958.960], ["M9", 55.504, 1026.960], ["M9", 55.504, 1032.960], ["M9", 55.504, 1038.960], ["M9", 95.504, 26.960], ["M9", 95.504, 32.960], ["M9", 95.504, 38.960], ["M9", 95.504, 106.960], ["M9", 95.504, 112.960], ["M9", 95.504, 118.960], ["M9", 95.504, 186.960], ["M9", 95.504, 192.960], ["M9", 95.504, 198.960], ["M9", 95.504, 266.960], ["M9", 95.504, 272.960], ["M9", 95.504, 278.960], ["M9", 95.504, 346.960], ["M9", 95.504, 352.960], ["M9", 95.504, 358.960], ["M9", 95.504, 426.960], ["M9", 95.504, 432.960], ["M9", 95.504, 438.960], ["M9", 95.504, 506.960], ["M9", 95.504, 512.960], ["M9", 95.504, 518.960], ["M9", 95.504, 586.960], ["M9", 95.504, 592.960], ["M9", 95.504, 598.960], ["M9", 95.504, 666.960], ["M9", 95.504, 672.960], ["M9", 95.504, 678.960], ["M9", 95.504, 746.960], ["M9", 95.504, 752.960], ["M9", 95.504, 758.960], ["M9", 95.504, 826.960], ["M9", 95.504, 832.960], ["M9", 95.504, 838.960], ["M9", 95.504, 906.960], ["M9", 95.504, 912.960], ["M9", 95.504, 918.960], ["M9", 95.504, 986.960], ["M9", 95.504, 992.960], ["M9", 95.504, 998.960], ["M9", 95.504, 1066.960], ["M9", 95.504, 1072.960], ["M9", 95.504, 1078.960], ["M9", 135.504, 66.960], ["M9", 135.504, 72.960], ["M9", 135.504, 78.960], ["M9", 135.504, 146.960], ["M9", 135.504, 152.960], ["M9", 135.504, 158.960], ["M9", 135.504, 226.960], ["M9", 135.504, 232.960], ["M9", 135.504, 238.960], ["M9", 135.504, 306.960], ["M9", 135.504, 312.960], ["M9", 135.504, 318.960], ["M9", 135.504, 386.960], ["M9", 135.504, 392.960], ["M9", 135.504, 398.960], ["M9", 135.504, 466.960], ["M9", 135.504, 472.960], ["M9", 135.504, 478.960], ["M9", 135.504, 546.960], ["M9", 135.504, 552.960], ["M9", 135.504, 558.960], ["M9", 135.504, 626.960], ["M9", 135.504, 632.960], ["M9", 135.504, 638.960], ["M9", 135.504, 706.960], ["M9", 135.504, 712.960], ["M9", 135.504, 718.960], ["M9", 135.504, 786.960], ["M9", 135.504, 792.960], ["M9", 135.504, 798.960], ["M9", 135.504, 866.960], ["M9", 135.504, 872.960], ["M9", 135.504, 878.960], ["M9", 135.504, 946.960], ["M9", 135.504, 952.960], ["M9", 135.504, 958.960], ["M9", 135.504, 1026.960], ["M9", 135.504, 1032.960], ["M9", 135.504, 1038.960], ["M9", 175.504, 26.960], ["M9", 175.504, 32.960], ["M9", 175.504, 38.960], ["M9", 175.504, 106.960], ["M9", 175.504, 112.960], ["M9", 175.504, 118.960], ["M9", 175.504, 186.960], ["M9", 175.504, 192.960], ["M9", 175.504, 198.960], ["M9", 175.504, 266.960], ["M9", 175.504, 272.960], ["M9", 175.504, 278.960], ["M9", 175.504, 346.960], ["M9", 175.504, 352.960], ["M9", 175.504, 358.960], ["M9", 175.504, 426.960], ["M9", 175.504, 432.960], ["M9", 175.504, 438.960], ["M9", 175.504, 506.960], ["M9", 175.504, 512.960], ["M9", 175.504, 518.960], ["M9", 175.504, 586.960], ["M9", 175.504, 592.960], ["M9", 175.504, 598.960], ["M9", 175.504, 666.960], ["M9", 175.504, 672.960], ["M9", 175.504, 678.960], ["M9", 175.504, 746.960], ["M9", 175.504, 752.960], ["M9", 175.504, 758.960], ["M9", 175.504, 826.960], ["M9", 175.504, 832.960], ["M9", 175.504, 838.960], ["M9", 175.504, 906.960], ["M9", 175.504, 912.960], ["M9", 175.504, 918.960], ["M9", 175.504, 986.960], ["M9", 175.504, 992.960], ["M9", 175.504, 998.960], ["M9", 175.504, 1066.960], ["M9", 175.504, 1072.960], ["M9", 175.504, 1078.960], ["M9", 215.504, 66.960], ["M9", 215.504, 72.960], ["M9", 215.504, 78.960], ["M9", 215.504, 146.960], ["M9", 215.504, 152.960], ["M9", 215.504, 158.960], ["M9", 215.504, 226.960], ["M9", 215.504, 232.960], ["M9", 215.504, 238.960], ["M9", 215.504, 306.960], ["M9", 215.504, 312.960], ["M9", 215.504, 318.960], ["M9", 215.504, 386.960], ["M9", 215.504, 392.960], ["M9", 215.504, 398.960], ["M9", 215.504, 466.960], ["M9", 215.504, 472.960], ["M9", 215.504, 478.960], ["M9", 215.504, 546.960], ["M9", 215.504, 552.960], ["M9", 215.504, 558.960], ["M9", 215.504, 626.960], ["M9", 215.504, 632.960], ["M9", 215.504, 638.960], ["M9", 215.504, 706.960], ["M9", 215.504, 712.960], ["M9", 215.504, 718.960], ["M9", 215.504, 786.960], ["M9", 215.504, 792.960], ["M9", 215.504, 798.960], ["M9", 215.504, 866.960], ["M9", 215.504, 872.960], ["M9", 215.504, 878.960], ["M9", 215.504, 946.960], ["M9", 215.504, 952.960], ["M9", 215.504, 958.960], ["M9", 215.504, 1026.960], ["M9", 215.504, 1032.960], ["M9", 215.504, 1038.960]]
sources.VSS = [["M9", 19.504, 66.960], ["M9", 19.504, 72.960], ["M9", 19.504, 78.960], ["M9", 19.504, 146.960], ["M9", 19.504, 152.960], ["M9", 19.504, 158.960], ["M9", 19.504, 226.960], ["M9", 19.504, 232.960], ["M9", 19.504, 238.960], ["M9", 19.504, 306.960], ["M9", 19.504, 312.960], ["M9", 19.504, 318.960], ["M9", 19.504, 386.960], ["M9", 19.504, 392.960], ["M9", 19.504, 398.960], ["M9", 19.504, 466.960], ["M9", 19.504, 472.960], ["M9", 19.504, 478.960], ["M9", 19.504, 546.960], ["M9", 19.504, 552.960], ["M9", 19.504, 558.960], ["M9", 19.504, 626.960], ["M9", 19.504, 632.960], ["M9", 19.504, 638.960], ["M9", 19.504, 706.960], ["M9", 19.504, 712.960], ["M9", 19.504, 718.960], ["M9", 19.504, 786.960], ["M9", 19.504, 792.960], ["M9", 19.504, 798.960], ["M9", 19.504, 866.960], ["M9", 19.504, 872.960], ["M9", 19.504, 878.960], ["M9", 19.504, 946.960], ["M9", 19.504, 952.960], ["M9", 19.504, 958.960], ["M9", 19.504, 1026.960], ["M9", 19.504, 1032.960], ["M9", 19.504, 1038.960], ["M9", 59.504, 26.960], ["M9", 59.504, 32.960], ["M9", 59.504, 38.960], ["M9", 59.504, 106.960], ["M9", 59.504, 112.960], ["M9", 59.504, 118.960], ["M9", 59.504, 186.960], ["M9", 59.504, 192.960], ["M9", 59.504, 198.960], ["M9", 59.504, 266.960], ["M9", 59.504, 272.960], ["M9", 59.504, 278.960], ["M9", 59.504, 346.960], ["M9", 59.504, 352.960], ["M9", 59.504, 358.960], ["M9", 59.504, 426.960], ["M9", 59.504, 432.960], ["M9", 59.504, 438.960], ["M9", 59.504, 506.960], ["M9", 59.504, 512.960], ["M9", 59.504, 518.960], ["M9", 59.504, 586.960], ["M9", 59.504, 592.960], ["M9", 59.504, 598.960], ["M9", 59.504, 666.960], ["M9", 59.504, 672.960], ["M9", 59.504, 678.960], ["M9", 59.504, 746.960], ["M9", 59.504, 752.960], ["M9", 59.504, 758.960], ["M9", 59.504, 826.960], ["M9", 59.504, 832.960], ["M9", 59.504, 838.960], ["M9", 59.504, 906.960], ["M9", 59.504, 912.960], ["M9", 59.504, 918.960], ["M9", 59.504, 986.960], ["M9", 59.504, 992.960], ["M9", 59.504, 998.960], ["M9", 59.504, 1066.960], ["M9", 59.504, 1072.960], ["M9", 59.504, 1078.960], ["M9", 99.504, 66.960], ["M9", 99.504, 72.960], ["M9", 99.504, 78.960], ["M9", 99.504, 146.960], ["M9", 99.504, 152.960], ["M9", 99.504, 158.960], ["M9", 99.504, 226.960], ["M9", 99.504, 232.960], ["M9", 99.504, 238.960], ["M9", 99.504, 306.960], ["M9", 99.504, 312.960], ["M9", 99.504, 318.960], ["M9", 99.504, 386.960], ["M9", 99.504, 392.960], ["M9", 99.504, 398.960], ["M9", 99.504, 466.960], ["M9", 99.504, 472.960], ["M9", 99.504, 478.960], ["M9", 99.504, 546.960], ["M9", 99.504, 552.960], ["M9", 99.504, 558.960], ["M9", 99.504, 626.960], ["M9", 99.504, 632.960], ["M9", 99.504, 638.960], ["M9", 99.504, 706.960], ["M9", 99.504, 712.960], ["M9", 99.504, 718.960], ["M9", 99.504, 786.960], ["M9", 99.504, 792.960], ["M9", 99.504, 798.960], ["M9", 99.504, 866.960], ["M9", 99.504, 872.960], ["M9", 99.504, 878.960], ["M9", 99.504, 946.960], ["M9", 99.504, 952.960], ["M9", 99.504, 958.960], ["M9", 99.504, 1026.960], ["M9", 99.504, 1032.960], ["M9", 99.504, 1038.960], ["M9", 139.504, 26.960], ["M9", 139.504, 32.960], ["M9", 139.504, 38.960], ["M9", 139.504, 106.960], ["M9", 139.504, 112.960], ["M9", 139.504, 118.960], ["M9", 139.504, 186.960], ["M9", 139.504, 192.960], ["M9", 139.504, 198.960], ["M9", 139.504, 266.960], ["M9", 139.504, 272.960], ["M9", 139.504, 278.960], ["M9", 139.504, 346.960], ["M9", 139.504, 352.960], ["M9", 139.504, 358.960], ["M9", 139.504, 426.960], ["M9", 139.504, 432.960], ["M9", 139.504, 438.960], ["M9", 139.504, 506.960], ["M9", 139.504, 512.960], ["M9", 139.504, 518.960], ["M9", 139.504, 586.960], ["M9", 139.504, 592.960], ["M9", 139.504, 598.960], ["M9", 139.504, 666.960], ["M9", 139.504, 672.960], ["M9", 139.504, 678.960], ["M9", 139.504, 746.960], ["M9", 139.504, 752.960], ["M9", 139.504, 758.960], ["M9", 139.504, 826.960], ["M9", 139.504, 832.960], ["M9", 139.504, 838.960], ["M9", 139.504, 906.960], ["M9", 139.504, 912.960], ["M9", 139.504, 918.960], ["M9", 139.504, 986.960], ["M9", 139.504, 992.960], ["M9", 139.504, 998.960], ["M9", 139.504, 1066.960], ["M9", 139.504, 1072.960], ["M9", 139.504, 1078.960], ["M9", 179.504, 66.960], ["M9", 179.504, 72.960], ["M9", 179.504, 78.960], ["M9", 179.504, 146.960], ["M9", 179.504, 152.960], ["M9", 179.504, 158.960], ["M9", 179.504, 226.960], ["M9", 179.504, 232.960], ["M9", 179.504, 238.960], ["M9", 179.504, 306.960], ["M9", 179.504, 312.960], ["M9", 179.504, 318.960], ["M9", 179.504, 386.960], ["M9", 179.504, 392.960], ["M9", 179.504, 398.960], ["M9", 179.504, 466.960], ["M9", 179.504, 472.960], ["M9", 179.504, 478.960], ["M9", 179.504, 546.960], ["M9", 179.504, 552.960], ["M9", 179.504, 558.960], ["M9", 179.504, 626.960], ["M9", 179.504, 632.960], ["M9", 179.504, 638.960], ["M9", 179.504, 706.960], ["M9", 179.504, 712.960], ["M9", 179.504, 718.960], ["M9", 179.504, 786.960], ["M9", 179.504, 792.960], ["M9", 179.504, 798.960], ["M9", 179.504, 866.960], ["M9", 179.504, 872.960], ["M9", 179.504, 878.960], ["M9", 179.504, 946.960], ["M9", 179.504, 952.960], ["M9", 179.504, 958.960], ["M9", 179.504, 1026.960], ["M9", 179.504, 1032.960], ["M9", 179.504, 1038.960], ["M9", 219.504, 26.960], ["M9", 219.504, 32.960], ["M9", 219.504, 38.960], ["M9", 219.504, 106.960], ["M9", 219.504, 112.960], ["M9", 219.504, 118.960], ["M9", 219.504, 186.960], ["M9", 219.504, 192.960], ["M9", 219.504, 198.960], ["M9", 219.504, 266.960], ["M9", 219.504, 272.960], ["M9", 219.504, 278.960], ["M9", 219.504, 346.960], ["M9", 219.504, 352.960], ["M9", 219.504, 358.960], ["M9", 219.504, 426.960], ["M9", 219.504, 432.960], ["M9", 219.504, 438.960], ["M9", 219.504, 506.960], ["M9", 219.504, 512.960], ["M9", 219.504, 518.960], ["M9", 219.504, 586.960], ["M9", 219.504, 592.960], ["M9", 219.504, 598.960], ["M9", 219.504, 666.960], ["M9", 219.504, 672.960], ["M9", 219.504, 678.960], ["M9", 219.504, 746.960], ["M9", 219.504, 752.960], ["M9", 219.504, 758.960], ["M9", 219.504, 826.960], ["M9", 219.504, 832.960], ["M9", 219.504, 838.960], ["M9", 219.504, 906.960], ["M9", 219.504, 912.960], ["M9", 219.504, 918.960], ["M9", 219.504, 986.960], ["M9", 219.504, 992.960], ["M9", 219.504, 998.960], ["M9", 219.504, 1066.960], ["M9", 219.504, 1072.960], ["M9", 219.504, 1078.960]]
