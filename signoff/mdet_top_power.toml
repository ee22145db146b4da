# Written by flow/mdet_top/power.tcl from the bump grid
[power]
sources.VDD = [["M9", 14.704, 26.960], ["M9", 14.704, 32.960], ["M9", 14.704, 38.960], ["M9", 14.704, 106.960], ["M9", 14.704, 112.960], ["M9", 14.704, 118.960], ["M9", 14.704, 186.960], ["M9", 14.704, 192.960], ["M9", 14.704, 198.960], ["M9", 14.704, 266.960], ["M9", 14.704, 272.960], ["M9", 14.704, 278.960], ["M9", 14.704, 346.960], ["M9", 14.704, 352.960], ["M9", 14.704, 358.960], ["M9", 14.704, 426.960], ["M9", 14.704, 432.960], ["M9", 14.704, 438.960], ["M9", 14.704, 506.960], ["M9", 14.704, 512.960], ["M9", 14.704, 518.960], ["M9", 14.704, 586.960], ["M9", 14.704, 592.960], ["M9", 14.704, 598.960], ["M9", 14.704, 666.960], ["M9", 14.704, 672.960], ["M9", 14.704, 678.960], ["M9", 14.704, 746.960], ["M9", 14.704, 752.960], ["M9", 14.704, 758.960], ["M9", 14.704, 826.960], ["M9", 14.704, 832.960], ["M9", 14.704, 838.960], ["M9", 14.704, 906.960], ["M9", 14.704, 912.960], ["M9", 14.704, 918.960], ["M9", 14.704, 986.960], ["M9", 14.704, 992.960], ["M9", 14.704, 998.960], ["M9", 14.704, 1066.960], ["M9", 14.704, 1072.960], ["M9", 14.704, 1078.960], ["M9", 54.704, 66.960], ["M9", 54.704, 72.960], ["M9", 54.704, 78.960], ["M9", 54.704, 146.960], ["M9", 54.704, 152.960], ["M9", 54.704, 158.960], ["M9", 54.704, 226.960], ["M9", 54.704, 232.960], ["M9", 54.704, 238.960], ["M9", 54.704, 306.960], ["M9", 54.704, 312.960], ["M9", 54.704, 318.960], ["M9", 54.704, 386.960], ["M9", 54.704, 392.960], ["M9", 54.704, 398.960], ["M9", 54.704, 466.960], ["M9", 54.704, 472.960], ["M9", 54.704, 478.960], ["M9", 54.704, 546.960], ["M9", 54.704, 552.960], ["M9", 54.704, 558.960], ["M9", 54.704, 626.960], ["M9", 54.704, 632.960], ["M9", 54.704, 638.960], ["M9", 54.704, 706.960], ["M9", 54.704, 712.960], ["M9", 54.704, 718.960], ["M9", 54.704, 786.960], ["M9", 54.704, 792.960], ["M9", 54.704, 798.960], ["M9", 54.704, 866.960], ["M9", 54.704, 872.960], ["M9", 54.704, 878.960], ["M9", 54.704, 946.960], ["M9", 54.704, 952.960], ["M9", 54.704, 958.960], ["M9", 54.704, 1026.960], ["M9", 54.704, 1032.960], ["M9", 54.704, 1038.960], ["M9", 94.704, 26.960], ["M9", 94.704, 32.960], ["M9", 94.704, 38.960], ["M9", 94.704, 106.960], ["M9", 94.704, 112.960], ["M9", 94.704, 118.960], ["M9", 94.704, 186.960], ["M9", 94.704, 192.960], ["M9", 94.704, 198.960], ["M9", 94.704, 266.960], ["M9", 94.704, 272.960], ["M9", 94.704, 278.960], ["M9", 94.704, 346.960], ["M9", 94.704, 352.960], ["M9", 94.704, 358.960], ["M9", 94.704, 426.960], ["M9", 94.704, 432.960], ["M9", 94.704, 438.960], ["M9", 94.704, 506.960], ["M9", 94.704, 512.960], ["M9", 94.704, 518.960], ["M9", 94.704, 586.960], ["M9", 94.704, 592.960], ["M9", 94.704, 598.960], ["M9", 94.704, 666.960], ["M9", 94.704, 672.960], ["M9", 94.704, 678.960], ["M9", 94.704, 746.960], ["M9", 94.704, 752.960], ["M9", 94.704, 758.960], ["M9", 94.704, 826.960], ["M9", 94.704, 832.960], ["M9", 94.704, 838.960], ["M9", 94.704, 906.960], ["M9", 94.704, 912.960], ["M9", 94.704, 918.960], ["M9", 94.704, 986.960], ["M9", 94.704, 992.960], ["M9", 94.704, 998.960], ["M9", 94.704, 1066.960], ["M9", 94.704, 1072.960], ["M9", 94.704, 1078.960], ["M9", 134.704, 66.960], ["M9", 134.704, 72.960], ["M9", 134.704, 78.960], ["M9", 134.704, 146.960], ["M9", 134.704, 152.960], ["M9", 134.704, 158.960], ["M9", 134.704, 226.960], ["M9", 134.704, 232.960], ["M9", 134.704, 238.960], ["M9", 134.704, 306.960], ["M9", 134.704, 312.960], ["M9", 134.704, 318.960], ["M9", 134.704, 386.960], ["M9", 134.704, 392.960], ["M9", 134.704, 398.960], ["M9", 134.704, 466.960], ["M9", 134.704, 472.960], ["M9", 134.704, 478.960], ["M9", 134.704, 546.960], ["M9", 134.704, 552.960], ["M9", 134.704, 558.960], ["M9", 134.704, 626.960], ["M9", 134.704, 632.960], ["M9", 134.704, 638.960], ["M9", 134.704, 706.960], ["M9", 134.704, 712.960], ["M9", 134.704, 718.960], ["M9", 134.704, 786.960], ["M9", 134.704, 792.960], ["M9", 134.704, 798.960], ["M9", 134.704, 866.960], ["M9", 134.704, 872.960], ["M9", 134.704, 878.960], ["M9", 134.704, 946.960], ["M9", 134.704, 952.960], ["M9", 134.704, 958.960], ["M9", 134.704, 1026.960], ["M9", 134.704, 1032.960], ["M9", 134.704, 1038.960], ["M9", 174.704, 26.960], ["M9", 174.704, 32.960], ["M9", 174.704, 38.960], ["M9", 174.704, 106.960], ["M9", 174.704, 112.960], ["M9", 174.704, 118.960], ["M9", 174.704, 186.960], ["M9", 174.704, 192.960], ["M9", 174.704, 198.960], ["M9", 174.704, 266.960], ["M9", 174.704, 272.960], ["M9", 174.704, 278.960], ["M9", 174.704, 346.960], ["M9", 174.704, 352.960], ["M9", 174.704, 358.960], ["M9", 174.704, 426.960], ["M9", 174.704, 432.960], ["M9", 174.704, 438.960], ["M9", 174.704, 506.960], ["M9", 174.704, 512.960], ["M9", 174.704, 518.960], ["M9", 174.704, 586.960], ["M9", 174.704, 592.960], ["M9", 174.704, 598.960], ["M9", 174.704, 666.960], ["M9", 174.704, 672.960], ["M9", 174.704, 678.960], ["M9", 174.704, 746.960], ["M9", 174.704, 752.960], ["M9", 174.704, 758.960], ["M9", 174.704, 826.960], ["M9", 174.704, 832.960], ["M9", 174.704, 838.960], ["M9", 174.704, 906.960], ["M9", 174.704, 912.960], ["M9", 174.704, 918.960], ["M9", 174.704, 986.960], ["M9", 174.704, 992.960], ["M9", 174.704, 998.960], ["M9", 174.704, 1066.960], ["M9", 174.704, 1072.960], ["M9", 174.704, 1078.960], ["M9", 214.704, 66.960], ["M9", 214.704, 72.960], ["M9", 214.704, 78.960], ["M9", 214.704, 146.960], ["M9", 214.704, 152.960], ["M9", 214.704, 158.960], ["M9", 214.704, 226.960], ["M9", 214.704, 232.960], ["M9", 214.704, 238.960], ["M9", 214.704, 306.960], ["M9", 214.704, 312.960], ["M9", 214.704, 318.960], ["M9", 214.704, 386.960], ["M9", 214.704, 392.960], ["M9", 214.704, 398.960], ["M9", 214.704, 466.960], ["M9", 214.704, 472.960], ["M9", 214.704, 478.960], ["M9", 214.704, 546.960], ["M9", 214.704, 552.960], ["M9", 214.704, 558.960], ["M9", 214.704, 626.960], ["M9", 214.704, 632.960], ["M9", 214.704, 638.960], ["M9", 214.704, 706.960], ["M9", 214.704, 712.960], ["M9", 214.704, 718.960], ["M9", 214.704, 786.960], ["M9", 214.704, 792.960], ["M9", 214.704, 798.960], ["M9", 214.704, 866.960], ["M9", 214.704, 872.960], ["M9", 214.704, 878.960], ["M9", 214.704, 946.960], ["M9", 214.704, 952.960], ["M9", 214.704, 958.960], ["M9", 214.704, 1026.960], ["M9", 214.704, 1032.960], ["M9", 214.704, 1038.960]]
sources.VSS = [["M9", 20.304, 66.960], ["M9", 20.304, 72.960], ["M9", 20.304, 78.960], ["M9", 20.304, 146.960], ["M9", 20.304, 152.960], ["M9", 20.304, 158.960], ["M9", 20.304, 226.960], ["M9", 20.304, 232.960], ["M9", 20.304, 238.960], ["M9", 20.304, 306.960], ["M9", 20.304, 312.960], ["M9", 20.304, 318.960], ["M9", 20.304, 386.960], ["M9", 20.304, 392.960], ["M9", 20.304, 398.960], ["M9", 20.304, 466.960], ["M9", 20.304, 472.960], ["M9", 20.304, 478.960], ["M9", 20.304, 546.960], ["M9", 20.304, 552.960], ["M9", 20.304, 558.960], ["M9", 20.304, 626.960], ["M9", 20.304, 632.960], ["M9", 20.304, 638.960], ["M9", 20.304, 706.960], ["M9", 20.304, 712.960], ["M9", 20.304, 718.960], ["M9", 20.304, 786.960], ["M9", 20.304, 792.960], ["M9", 20.304, 798.960], ["M9", 20.304, 866.960], ["M9", 20.304, 872.960], ["M9", 20.304, 878.960], ["M9", 20.304, 946.960], ["M9", 20.304, 952.960], ["M9", 20.304, 958.960], ["M9", 20.304, 1026.960], ["M9", 20.304, 1032.960], ["M9", 20.304, 1038.960], ["M9", 60.304, 26.960], ["M9", 60.304, 32.960], ["M9", 60.304, 38.960], ["M9", 60.304, 106.960], ["M9", 60.304, 112.960], ["M9", 60.304, 118.960], ["M9", 60.304, 186.960], ["M9", 60.304, 192.960], ["M9", 60.304, 198.960], ["M9", 60.304, 266.960], ["M9", 60.304, 272.960], ["M9", 60.304, 278.960], ["M9", 60.304, 346.960], ["M9", 60.304, 352.960], ["M9", 60.304, 358.960], ["M9", 60.304, 426.960], ["M9", 60.304, 432.960], ["M9", 60.304, 438.960], ["M9", 60.304, 506.960], ["M9", 60.304, 512.960], ["M9", 60.304, 518.960], ["M9", 60.304, 586.960], ["M9", 60.304, 592.960], ["M9", 60.304, 598.960], ["M9", 60.304, 666.960], ["M9", 60.304, 672.960], ["M9", 60.304, 678.960], ["M9", 60.304, 746.960], ["M9", 60.304, 752.960], ["M9", 60.304, 758.960], ["M9", 60.304, 826.960], ["M9", 60.304, 832.960], ["M9", 60.304, 838.960], ["M9", 60.304, 906.960], ["M9", 60.304, 912.960], ["M9", 60.304, 918.960], ["M9", 60.304, 986.960], ["M9", 60.304, 992.960], ["M9", 60.304, 998.960], ["M9", 60.304, 1066.960], ["M9", 60.304, 1072.960], ["M9", 60.304, 1078.960], ["M9", 100.304, 66.960], ["M9", 100.304, 72.960], ["M9", 100.304, 78.960], ["M9", 100.304, 146.960], ["M9", 100.304, 152.960], ["M9", 100.304, 158.960], ["M9", 100.304, 226.960], ["M9", 100.304, 232.960], ["M9", 100.304, 238.960], ["M9", 100.304, 306.960], ["M9", 100.304, 312.960], ["M9", 100.304, 318.960], ["M9", 100.304, 386.960], ["M9", 100.304, 392.960], ["M9", 100.304, 398.960], ["M9", 100.304, 466.960], ["M9", 100.304, 472.960], ["M9", 100.304, 478.960], ["M9", 100.304, 546.960], ["M9", 100.304, 552.960], ["M9", 100.304, 558.960], ["M9", 100.304, 626.960], ["M9", 100.304, 632.960], ["M9", 100.304, 638.960], ["M9", 100.304, 706.960], ["M9", 100.304, 712.960], ["M9", 100.304, 718.960], ["M9", 100.304, 786.960], ["M9", 100.304, 792.960], ["M9", 100.304, 798.960], ["M9", 100.304, 866.960], ["M9", 100.304, 872.960], ["M9", 100.304, 878.960], ["M9", 100.304, 946.960], ["M9", 100.304, 952.960], ["M9", 100.304, 958.960], ["M9", 100.304, 1026.960], ["M9", 100.304, 1032.960], ["M9", 100.304, 1038.960], ["M9", 140.304, 26.960], ["M9", 140.304, 32.960], ["M9", 140.304, 38.960], ["M9", 140.304, 106.960], ["M9", 140.304, 112.960], ["M9", 140.304, 118.960], ["M9", 140.304, 186.960], ["M9", 140.304, 192.960], ["M9", 140.304, 198.960], ["M9", 140.304, 266.960], ["M9", 140.304, 272.960], ["M9", 140.304, 278.960], ["M9", 140.304, 346.960], ["M9", 140.304, 352.960], ["M9", 140.304, 358.960], ["M9", 140.304, 426.960], ["M9", 140.304, 432.960], ["M9", 140.304, 438.960], ["M9", 140.304, 506.960], ["M9", 140.304, 512.960], ["M9", 140.304, 518.960], ["M9", 140.304, 586.960], ["M9", 140.304, 592.960], ["M9", 140.304, 598.960], ["M9", 140.304, 666.960], ["M9", 140.304, 672.960], ["M9", 140.304, 678.960], ["M9", 140.304, 746.960], ["M9", 140.304, 752.960], ["M9", 140.304, 758.960], ["M9", 140.304, 826.960], ["M9", 140.304, 832.960], ["M9", 140.304, 838.960], ["M9", 140.304, 906.960], ["M9", 140.304, 912.960], ["M9", 140.304, 918.960], ["M9", 140.304, 986.960], ["M9", 140.304, 992.960], ["M9", 140.304, 998.960], ["M9", 140.304, 1066.960], ["M9", 140.304, 1072.960], ["M9", 140.304, 1078.960], ["M9", 180.304, 66.960], ["M9", 180.304, 72.960], ["M9", 180.304, 78.960], ["M9", 180.304, 146.960], ["M9", 180.304, 152.960], ["M9", 180.304, 158.960], ["M9", 180.304, 226.960], ["M9", 180.304, 232.960], ["M9", 180.304, 238.960], ["M9", 180.304, 306.960], ["M9", 180.304, 312.960], ["M9", 180.304, 318.960], ["M9", 180.304, 386.960], ["M9", 180.304, 392.960], ["M9", 180.304, 398.960], ["M9", 180.304, 466.960], ["M9", 180.304, 472.960], ["M9", 180.304, 478.960], ["M9", 180.304, 546.960], ["M9", 180.304, 552.960], ["M9", 180.304, 558.960], ["M9", 180.304, 626.960], ["M9", 180.304, 632.960], ["M9", 180.304, 638.960], ["M9", 180.304, 706.960], ["M9", 180.304, 712.960], ["M9", 180.304, 718.960], ["M9", 180.304, 786.960], ["M9", 180.304, 792.960], ["M9", 180.304, 798.960], ["M9", 180.304, 866.960], ["M9", 180.304, 872.960], ["M9", 180.304, 878.960], ["M9", 180.304, 946.960], ["M9", 180.304, 952.960], ["M9", 180.304, 958.960], ["M9", 180.304, 1026.960], ["M9", 180.304, 1032.960], ["M9", 180.304, 1038.960], ["M9", 220.304, 26.960], ["M9", 220.304, 32.960], ["M9", 220.304, 38.960], ["M9", 220.304, 106.960], ["M9", 220.304, 112.960], ["M9", 220.304, 118.960], ["M9", 220.304, 186.960], ["M9", 220.304, 192.960], ["M9", 220.304, 198.960], ["M9", 220.304, 266.960], ["M9", 220.304, 272.960], ["M9", 220.304, 278.960], ["M9", 220.304, 346.960], ["M9", 220.304, 352.960], ["M9", 220.304, 358.960], ["M9", 220.304, 426.960], ["M9", 220.304, 432.960], ["M9", 220.304, 438.960], ["M9", 220.304, 506.960], ["M9", 220.304, 512.960], ["M9", 220.304, 518.960], ["M9", 220.304, 586.960], ["M9", 220.304, 592.960], ["M9", 220.304, 598.960], ["M9", 220.304, 666.960], ["M9", 220.304, 672.960], ["M9", 220.304, 678.960], ["M9", 220.304, 746.960], ["M9", 220.304, 752.960], ["M9", 220.304, 758.960], ["M9", 220.304, 826.960], ["M9", 220.304, 832.960], ["M9", 220.304, 838.960], ["M9", 220.304, 906.960], ["M9", 220.304, 912.960], ["M9", 220.304, 918.960], ["M9", 220.304, 986.960], ["M9", 220.304, 992.960], ["M9", 220.304, 998.960], ["M9", 220.304, 1066.960], ["M9", 220.304, 1072.960], ["M9", 220.304, 1078.960]]
