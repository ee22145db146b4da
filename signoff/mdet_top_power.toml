# Written by flow/mdet_top/power.tcl from the bump grid
[power]
sources.VDD = [["M9", 32.264, 29.680], ["M9", 32.264, 35.680], ["M9", 32.264, 41.680], ["M9", 32.264, 109.680], ["M9", 32.264, 115.680], ["M9", 32.264, 121.680], ["M9", 32.264, 189.680], ["M9", 32.264, 195.680], ["M9", 32.264, 201.680], ["M9", 32.264, 269.680], ["M9", 32.264, 275.680], ["M9", 32.264, 281.680], ["M9", 32.264, 349.680], ["M9", 32.264, 355.680], ["M9", 32.264, 361.680], ["M9", 32.264, 429.680], ["M9", 32.264, 435.680], ["M9", 32.264, 441.680], ["M9", 32.264, 509.680], ["M9", 32.264, 515.680], ["M9", 32.264, 521.680], ["M9", 32.264, 589.680], ["M9", 32.264, 595.680], ["M9", 32.264, 601.680], ["M9", 32.264, 669.680], ["M9", 32.264, 675.680], ["M9", 32.264, 681.680], ["M9", 32.264, 749.680], ["M9", 32.264, 755.680], ["M9", 32.264, 761.680], ["M9", 32.264, 829.680], ["M9", 32.264, 835.680], ["M9", 32.264, 841.680], ["M9", 32.264, 909.680], ["M9", 32.264, 915.680], ["M9", 32.264, 921.680], ["M9", 32.264, 989.680], ["M9", 32.264, 995.680], ["M9", 32.264, 1001.680], ["M9", 72.264, 69.680], ["M9", 72.264, 75.680], ["M9", 72.264, 81.680], ["M9", 72.264, 149.680], ["M9", 72.264, 155.680], ["M9", 72.264, 161.680], ["M9", 72.264, 229.680], ["M9", 72.264, 235.680], ["M9", 72.264, 241.680], ["M9", 72.264, 309.680], ["M9", 72.264, 315.680], ["M9", 72.264, 321.680], ["M9", 72.264, 389.680], ["M9", 72.264, 395.680], ["M9", 72.264, 401.680], ["M9", 72.264, 469.680], ["M9", 72.264, 475.680], ["M9", 72.264, 481.680], ["M9", 72.264, 549.680], ["M9", 72.264, 555.680], ["M9", 72.264, 561.680], ["M9", 72.264, 629.680], ["M9", 72.264, 635.680], ["M9", 72.264, 641.680], ["M9", 72.264, 709.680], ["M9", 72.264, 715.680], ["M9", 72.264, 721.680], ["M9", 72.264, 789.680], ["M9", 72.264, 795.680], ["M9", 72.264, 801.680], ["M9", 72.264, 869.680], ["M9", 72.264, 875.680], ["M9", 72.264, 881.680], ["M9", 72.264, 949.680], ["M9", 72.264, 955.680], ["M9", 72.264, 961.680], ["M9", 72.264, 1029.680], ["M9", 72.264, 1035.680], ["M9", 72.264, 1041.680], ["M9", 112.264, 29.680], ["M9", 112.264, 35.680], ["M9", 112.264, 41.680], ["M9", 112.264, 109.680], ["M9", 112.264, 115.680], ["M9", 112.264, 121.680], ["M9", 112.264, 189.680], ["M9", 112.264, 195.680], ["M9", 112.264, 201.680], ["M9", 112.264, 269.680], ["M9", 112.264, 275.680], ["M9", 112.264, 281.680], ["M9", 112.264, 349.680], ["M9", 112.264, 355.680], ["M9", 112.264, 361.680], ["M9", 112.264, 429.680], ["M9", 112.264, 435.680], ["M9", 112.264, 441.680], ["M9", 112.264, 509.680], ["M9", 112.264, 515.680], ["M9", 112.264, 521.680], ["M9", 112.264, 589.680], ["M9", 112.264, 595.680], ["M9", 112.264, 601.680], ["M9", 112.264, 669.680], ["M9", 112.264, 675.680], ["M9", 112.264, 681.680], ["M9", 112.264, 749.680], ["M9", 112.264, 755.680], ["M9", 112.264, 761.680], ["M9", 112.264, 829.680], ["M9", 112.264, 835.680], ["M9", 112.264, 841.680], ["M9", 112.264, 909.680], ["M9", 112.264, 915.680], ["M9", 112.264, 921.680], ["M9", 112.264, 989.680], ["M9", 112.264, 995.680], ["M9", 112.264, 1001.680], ["M9", 152.264, 69.680], ["M9", 152.264, 75.680], ["M9", 152.264, 81.680], ["M9", 152.264, 149.680], ["M9", 152.264, 155.680], ["M9", 152.264, 161.680], ["M9", 152.264, 229.680], ["M9", 152.264, 235.680], ["M9", 152.264, 241.680], ["M9", 152.264, 309.680], ["M9", 152.264, 315.680], ["M9", 152.264, 321.680], ["M9", 152.264, 389.680], ["M9", 152.264, 395.680], ["M9", 152.264, 401.680], ["M9", 152.264, 469.680], ["M9", 152.264, 475.680], ["M9", 152.264, 481.680], ["M9", 152.264, 549.680], ["M9", 152.264, 555.680], ["M9", 152.264, 561.680], ["M9", 152.264, 629.680], ["M9", 152.264, 635.680], ["M9", 152.264, 641.680], ["M9", 152.264, 709.680], ["M9", 152.264, 715.680], ["M9", 152.264, 721.680], ["M9", 152.264, 789.680], ["M9", 152.264, 795.680], ["M9", 152.264, 801.680], ["M9", 152.264, 869.680], ["M9", 152.264, 875.680], ["M9", 152.264, 881.680], ["M9", 152.264, 949.680], ["M9", 152.264, 955.680], ["M9", 152.264, 961.680], ["M9", 152.264, 1029.680], ["M9", 152.264, 1035.680], ["M9", 152.264, 1041.680], ["M9", 192.264, 29.680], ["M9", 192.264, 35.680], ["M9", 192.264, 41.680], ["M9", 192.264, 109.680], ["M9", 192.264, 115.680], ["M9", 192.264, 121.680], ["M9", 192.264, 189.680], ["M9", 192.264, 195.680], ["M9", 192.264, 201.680], ["M9", 192.264, 269.680], ["M9", 192.264, 275.680], ["M9", 192.264, 281.680], ["M9", 192.264, 349.680], ["M9", 192.264, 355.680], ["M9", 192.264, 361.680], ["M9", 192.264, 429.680], ["M9", 192.264, 435.680], ["M9", 192.264, 441.680], ["M9", 192.264, 509.680], ["M9", 192.264, 515.680], ["M9", 192.264, 521.680], ["M9", 192.264, 589.680], ["M9", 192.264, 595.680], ["M9", 192.264, 601.680], ["M9", 192.264, 669.680], ["M9", 192.264, 675.680], ["M9", 192.264, 681.680], ["M9", 192.264, 749.680], ["M9", 192.264, 755.680], ["M9", 192.264, 761.680], ["M9", 192.264, 829.680], ["M9", 192.264, 835.680], ["M9", 192.264, 841.680], ["M9", 192.264, 909.680], ["M9", 192.264, 915.680], ["M9", 192.264, 921.680], ["M9", 192.264, 989.680], ["M9", 192.264, 995.680], ["M9", 192.264, 1001.680]]
sources.VSS = [["M9", 36.264, 69.680], ["M9", 36.264, 75.680], ["M9", 36.264, 81.680], ["M9", 36.264, 149.680], ["M9", 36.264, 155.680], ["M9", 36.264, 161.680], ["M9", 36.264, 229.680], ["M9", 36.264, 235.680], ["M9", 36.264, 241.680], ["M9", 36.264, 309.680], ["M9", 36.264, 315.680], ["M9", 36.264, 321.680], ["M9", 36.264, 389.680], ["M9", 36.264, 395.680], ["M9", 36.264, 401.680], ["M9", 36.264, 469.680], ["M9", 36.264, 475.680], ["M9", 36.264, 481.680], ["M9", 36.264, 549.680], ["M9", 36.264, 555.680], ["M9", 36.264, 561.680], ["M9", 36.264, 629.680], ["M9", 36.264, 635.680], ["M9", 36.264, 641.680], ["M9", 36.264, 709.680], ["M9", 36.264, 715.680], ["M9", 36.264, 721.680], ["M9", 36.264, 789.680], ["M9", 36.264, 795.680], ["M9", 36.264, 801.680], ["M9", 36.264, 869.680], ["M9", 36.264, 875.680], ["M9", 36.264, 881.680], ["M9", 36.264, 949.680], ["M9", 36.264, 955.680], ["M9", 36.264, 961.680], ["M9", 36.264, 1029.680], ["M9", 36.264, 1035.680], ["M9", 36.264, 1041.680], ["M9", 76.264, 29.680], ["M9", 76.264, 35.680], ["M9", 76.264, 41.680], ["M9", 76.264, 109.680], ["M9", 76.264, 115.680], ["M9", 76.264, 121.680], ["M9", 76.264, 189.680], ["M9", 76.264, 195.680], ["M9", 76.264, 201.680], ["M9", 76.264, 269.680], ["M9", 76.264, 275.680], ["M9", 76.264, 281.680], ["M9", 76.264, 349.680], ["M9", 76.264, 355.680], ["M9", 76.264, 361.680], ["M9", 76.264, 429.680], ["M9", 76.264, 435.680], ["M9", 76.264, 441.680], ["M9", 76.264, 509.680], ["M9", 76.264, 515.680], ["M9", 76.264, 521.680], ["M9", 76.264, 589.680], ["M9", 76.264, 595.680], ["M9", 76.264, 601.680], ["M9", 76.264, 669.680], ["M9", 76.264, 675.680], ["M9", 76.264, 681.680], ["M9", 76.264, 749.680], ["M9", 76.264, 755.680], ["M9", 76.264, 761.680], ["M9", 76.264, 829.680], ["M9", 76.264, 835.680], ["M9", 76.264, 841.680], ["M9", 76.264, 909.680], ["M9", 76.264, 915.680], ["M9", 76.264, 921.680], ["M9", 76.264, 989.680], ["M9", 76.264, 995.680], ["M9", 76.264, 1001.680], ["M9", 116.264, 69.680], ["M9", 116.264, 75.680], ["M9", 116.264, 81.680], ["M9", 116.264, 149.680], ["M9", 116.264, 155.680], ["M9", 116.264, 161.680], ["M9", 116.264, 229.680], ["M9", 116.264, 235.680], ["M9", 116.264, 241.680], ["M9", 116.264, 309.680], ["M9", 116.264, 315.680], ["M9", 116.264, 321.680], ["M9", 116.264, 389.680], ["M9", 116.264, 395.680], ["M9", 116.264, 401.680], ["M9", 116.264, 469.680], ["M9", 116.264, 475.680], ["M9", 116.264, 481.680], ["M9", 116.264, 549.680], ["M9", 116.264, 555.680], ["M9", 116.264, 561.680], ["M9", 116.264, 629.680], ["M9", 116.264, 635.680], ["M9", 116.264, 641.680], ["M9", 116.264, 709.680], ["M9", 116.264, 715.680], ["M9", 116.264, 721.680], ["M9", 116.264, 789.680], ["M9", 116.264, 795.680], ["M9", 116.264, 801.680], ["M9", 116.264, 869.680], ["M9", 116.264, 875.680], ["M9", 116.264, 881.680], ["M9", 116.264, 949.680], ["M9", 116.264, 955.680], ["M9", 116.264, 961.680], ["M9", 116.264, 1029.680], ["M9", 116.264, 1035.680], ["M9", 116.264, 1041.680], ["M9", 156.264, 29.680], ["M9", 156.264, 35.680], ["M9", 156.264, 41.680], ["M9", 156.264, 109.680], ["M9", 156.264, 115.680], ["M9", 156.264, 121.680], ["M9", 156.264, 189.680], ["M9", 156.264, 195.680], ["M9", 156.264, 201.680], ["M9", 156.264, 269.680], ["M9", 156.264, 275.680], ["M9", 156.264, 281.680], ["M9", 156.264, 349.680], ["M9", 156.264, 355.680], ["M9", 156.264, 361.680], ["M9", 156.264, 429.680], ["M9", 156.264, 435.680], ["M9", 156.264, 441.680], ["M9", 156.264, 509.680], ["M9", 156.264, 515.680], ["M9", 156.264, 521.680], ["M9", 156.264, 589.680], ["M9", 156.264, 595.680], ["M9", 156.264, 601.680], ["M9", 156.264, 669.680], ["M9", 156.264, 675.680], ["M9", 156.264, 681.680], ["M9", 156.264, 749.680], ["M9", 156.264, 755.680], ["M9", 156.264, 761.680], ["M9", 156.264, 829.680], ["M9", 156.264, 835.680], ["M9", 156.264, 841.680], ["M9", 156.264, 909.680], ["M9", 156.264, 915.680], ["M9", 156.264, 921.680], ["M9", 156.264, 989.680], ["M9", 156.264, 995.680], ["M9", 156.264, 1001.680], ["M9", 196.264, 69.680], ["M9", 196.264, 75.680], ["M9", 196.264, 81.680], ["M9", 196.264, 149.680], ["M9", 196.264, 155.680], ["M9", 196.264, 161.680], ["M9", 196.264, 229.680], ["M9", 196.264, 235.680], ["M9", 196.264, 241.680], ["M9", 196.264, 309.680], ["M9", 196.264, 315.680], ["M9", 196.264, 321.680], ["M9", 196.264, 389.680], ["M9", 196.264, 395.680], ["M9", 196.264, 401.680], ["M9", 196.264, 469.680], ["M9", 196.264, 475.680], ["M9", 196.264, 481.680], ["M9", 196.264, 549.680], ["M9", 196.264, 555.680], ["M9", 196.264, 561.680], ["M9", 196.264, 629.680], ["M9", 196.264, 635.680], ["M9", 196.264, 641.680], ["M9", 196.264, 709.680], ["M9", 196.264, 715.680], ["M9", 196.264, 721.680], ["M9", 196.264, 789.680], ["M9", 196.264, 795.680], ["M9", 196.264, 801.680], ["M9", 196.264, 869.680], ["M9", 196.264, 875.680], ["M9", 196.264, 881.680], ["M9", 196.264, 949.680], ["M9", 196.264, 955.680], ["M9", 196.264, 961.680], ["M9", 196.264, 1029.680], ["M9", 196.264, 1035.680], ["M9", 196.264, 1041.680]]
