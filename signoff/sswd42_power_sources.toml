# placeholder until the derivative has a DEF
[power]
sources.VDD = [["M9", 6.080, 10.365], ["M9", 6.080, 17.365], ["M9", 6.080, 24.365], ["M9", 7.680, 10.365], ["M9", 7.680, 17.365], ["M9", 7.680, 24.365], ["M9", 9.280, 10.365], ["M9", 9.280, 17.365], ["M9", 9.280, 24.365], ["M9", 10.880, 10.365], ["M9", 10.880, 17.365], ["M9", 10.880, 24.365], ["M9", 12.480, 10.365], ["M9", 12.480, 17.365], ["M9", 12.480, 24.365], ["M9", 14.080, 10.365], ["M9", 14.080, 17.365], ["M9", 14.080, 24.365], ["M9", 15.680, 10.365], ["M9", 15.680, 17.365], ["M9", 15.680, 24.365], ["M9", 17.280, 10.365], ["M9", 17.280, 17.365], ["M9", 17.280, 24.365], ["M9", 18.880, 10.365], ["M9", 18.880, 17.365], ["M9", 18.880, 24.365], ["M9", 20.480, 10.365], ["M9", 20.480, 17.365], ["M9", 20.480, 24.365], ["M9", 6.080, 60.365], ["M9", 6.080, 67.365], ["M9", 6.080, 74.365], ["M9", 7.680, 60.365], ["M9", 7.680, 67.365], ["M9", 7.680, 74.365], ["M9", 9.280, 60.365], ["M9", 9.280, 67.365], ["M9", 9.280, 74.365], ["M9", 10.880, 60.365], ["M9", 10.880, 67.365], ["M9", 10.880, 74.365], ["M9", 12.480, 60.365], ["M9", 12.480, 67.365], ["M9", 12.480, 74.365], ["M9", 14.080, 60.365], ["M9", 14.080, 67.365], ["M9", 14.080, 74.365], ["M9", 15.680, 60.365], ["M9", 15.680, 67.365], ["M9", 15.680, 74.365], ["M9", 17.280, 60.365], ["M9", 17.280, 67.365], ["M9", 17.280, 74.365], ["M9", 18.880, 60.365], ["M9", 18.880, 67.365], ["M9", 18.880, 74.365], ["M9", 20.480, 60.365], ["M9", 20.480, 67.365], ["M9", 20.480, 74.365], ["M9", 6.080, 110.365], ["M9", 6.080, 117.365], ["M9", 6.080, 124.365], ["M9", 7.680, 110.365], ["M9", 7.680, 117.365], ["M9", 7.680, 124.365], ["M9", 9.280, 110.365], ["M9", 9.280, 117.365], ["M9", 9.280, 124.365], ["M9", 10.880, 110.365], ["M9", 10.880, 117.365], ["M9", 10.880, 124.365], ["M9", 12.480, 110.365], ["M9", 12.480, 117.365], ["M9", 12.480, 124.365], ["M9", 14.080, 110.365], ["M9", 14.080, 117.365], ["M9", 14.080, 124.365], ["M9", 15.680, 110.365], ["M9", 15.680, 117.365], ["M9", 15.680, 124.365], ["M9", 17.280, 110.365], ["M9", 17.280, 117.365], ["M9", 17.280, 124.365], ["M9", 18.880, 110.365], ["M9", 18.880, 117.365], ["M9", 18.880, 124.365], ["M9", 20.480, 110.365], ["M9", 20.480, 117.365], ["M9", 20.480, 124.365], ["M9", 30.080, 35.365], ["M9", 30.080, 42.365], ["M9", 30.080, 49.365], ["M9", 31.680, 35.365], ["M9", 31.680, 42.365], ["M9", 31.680, 49.365], ["M9", 33.280, 35.365], ["M9", 33.280, 42.365], ["M9", 33.280, 49.365], ["M9", 34.880, 35.365], ["M9", 34.880, 42.365], ["M9", 34.880, 49.365], ["M9", 36.480, 35.365], ["M9", 36.480, 42.365], ["M9", 36.480, 49.365], ["M9", 38.080, 35.365], ["M9", 38.080, 42.365], ["M9", 38.080, 49.365], ["M9", 39.680, 35.365], ["M9", 39.680, 42.365], ["M9", 39.680, 49.365], ["M9", 41.280, 35.365], ["M9", 41.280, 42.365], ["M9", 41.280, 49.365], ["M9", 42.880, 35.365], ["M9", 42.880, 42.365], ["M9", 42.880, 49.365], ["M9", 44.480, 35.365], ["M9", 44.480, 42.365], ["M9", 44.480, 49.365], ["M9", 30.080, 85.365], ["M9", 30.080, 92.365], ["M9", 30.080, 99.365], ["M9", 31.680, 85.365], ["M9", 31.680, 92.365], ["M9", 31.680, 99.365], ["M9", 33.280, 85.365], ["M9", 33.280, 92.365], ["M9", 33.280, 99.365], ["M9", 34.880, 85.365], ["M9", 34.880, 92.365], ["M9", 34.880, 99.365], ["M9", 36.480, 85.365], ["M9", 36.480, 92.365], ["M9", 36.480, 99.365], ["M9", 38.080, 85.365], ["M9", 38.080, 92.365], ["M9", 38.080, 99.365], ["M9", 39.680, 85.365], ["M9", 39.680, 92.365], ["M9", 39.680, 99.365], ["M9", 41.280, 85.365], ["M9", 41.280, 92.365], ["M9", 41.280, 99.365], ["M9", 42.880, 85.365], ["M9", 42.880, 92.365], ["M9", 42.880, 99.365], ["M9", 44.480, 85.365], ["M9", 44.480, 92.365], ["M9", 44.480, 99.365], ["M9", 55.680, 10.365], ["M9", 55.680, 17.365], ["M9", 55.680, 24.365], ["M9", 57.280, 10.365], ["M9", 57.280, 17.365], ["M9", 57.280, 24.365], ["M9", 58.880, 10.365], ["M9", 58.880, 17.365], ["M9", 58.880, 24.365], ["M9", 60.480, 10.365], ["M9", 60.480, 17.365], ["M9", 60.480, 24.365], ["M9", 62.080, 10.365], ["M9", 62.080, 17.365], ["M9", 62.080, 24.365], ["M9", 63.680, 10.365], ["M9", 63.680, 17.365], ["M9", 63.680, 24.365], ["M9", 65.280, 10.365], ["M9", 65.280, 17.365], ["M9", 65.280, 24.365], ["M9", 66.880, 10.365], ["M9", 66.880, 17.365], ["M9", 66.880, 24.365], ["M9", 68.480, 10.365], ["M9", 68.480, 17.365], ["M9", 68.480, 24.365], ["M9", 70.080, 10.365], ["M9", 70.080, 17.365], ["M9", 70.080, 24.365], ["M9", 55.680, 60.365], ["M9", 55.680, 67.365], ["M9", 55.680, 74.365], ["M9", 57.280, 60.365], ["M9", 57.280, 67.365], ["M9", 57.280, 74.365], ["M9", 58.880, 60.365], ["M9", 58.880, 67.365], ["M9", 58.880, 74.365], ["M9", 60.480, 60.365], ["M9", 60.480, 67.365], ["M9", 60.480, 74.365], ["M9", 62.080, 60.365], ["M9", 62.080, 67.365], ["M9", 62.080, 74.365], ["M9", 63.680, 60.365], ["M9", 63.680, 67.365], ["M9", 63.680, 74.365], ["M9", 65.280, 60.365], ["M9", 65.280, 67.365], ["M9", 65.280, 74.365], ["M9", 66.880, 60.365], ["M9", 66.880, 67.365], ["M9", 66.880, 74.365], ["M9", 68.480, 60.365], ["M9", 68.480, 67.365], ["M9", 68.480, 74.365], ["M9", 70.080, 60.365], ["M9", 70.080, 67.365], ["M9", 70.080, 74.365], ["M9", 55.680, 110.365], ["M9", 55.680, 117.365], ["M9", 55.680, 124.365], ["M9", 57.280, 110.365], ["M9", 57.280, 117.365], ["M9", 57.280, 124.365], ["M9", 58.880, 110.365], ["M9", 58.880, 117.365], ["M9", 58.880, 124.365], ["M9", 60.480, 110.365], ["M9", 60.480, 117.365], ["M9", 60.480, 124.365], ["M9", 62.080, 110.365], ["M9", 62.080, 117.365], ["M9", 62.080, 124.365], ["M9", 63.680, 110.365], ["M9", 63.680, 117.365], ["M9", 63.680, 124.365], ["M9", 65.280, 110.365], ["M9", 65.280, 117.365], ["M9", 65.280, 124.365], ["M9", 66.880, 110.365], ["M9", 66.880, 117.365], ["M9", 66.880, 124.365], ["M9", 68.480, 110.365], ["M9", 68.480, 117.365], ["M9", 68.480, 124.365], ["M9", 70.080, 110.365], ["M9", 70.080, 117.365], ["M9", 70.080, 124.365], ["M9", 81.280, 35.365], ["M9", 81.280, 42.365], ["M9", 81.280, 49.365], ["M9", 82.880, 35.365], ["M9", 82.880, 42.365], ["M9", 82.880, 49.365], ["M9", 84.480, 35.365], ["M9", 84.480, 42.365], ["M9", 84.480, 49.365], ["M9", 86.080, 35.365], ["M9", 86.080, 42.365], ["M9", 86.080, 49.365], ["M9", 87.680, 35.365], ["M9", 87.680, 42.365], ["M9", 87.680, 49.365], ["M9", 89.280, 35.365], ["M9", 89.280, 42.365], ["M9", 89.280, 49.365], ["M9", 90.880, 35.365], ["M9", 90.880, 42.365], ["M9", 90.880, 49.365], ["M9", 92.480, 35.365], ["M9", 92.480, 42.365], ["M9", 92.480, 49.365], ["M9", 94.080, 35.365], ["M9", 94.080, 42.365], ["M9", 94.080, 49.365], ["M9", 95.680, 35.365], ["M9", 95.680, 42.365], ["M9", 95.680, 49.365], ["M9", 81.280, 85.365], ["M9", 81.280, 92.365], ["M9", 81.280, 99.365], ["M9", 82.880, 85.365], ["M9", 82.880, 92.365], ["M9", 82.880, 99.365], ["M9", 84.480, 85.365], ["M9", 84.480, 92.365], ["M9", 84.480, 99.365], ["M9", 86.080, 85.365], ["M9", 86.080, 92.365], ["M9", 86.080, 99.365], ["M9", 87.680, 85.365], ["M9", 87.680, 92.365], ["M9", 87.680, 99.365], ["M9", 89.280, 85.365], ["M9", 89.280, 92.365], ["M9", 89.280, 99.365], ["M9", 90.880, 85.365], ["M9", 90.880, 92.365], ["M9", 90.880, 99.365], ["M9", 92.480, 85.365], ["M9", 92.480, 92.365], ["M9", 92.480, 99.365], ["M9", 94.080, 85.365], ["M9", 94.080, 92.365], ["M9", 94.080, 99.365], ["M9", 95.680, 85.365], ["M9", 95.680, 92.365], ["M9", 95.680, 99.365], ["M9", 105.280, 10.365], ["M9", 105.280, 17.365], ["M9", 105.280, 24.365], ["M9", 106.880, 10.365], ["M9", 106.880, 17.365], ["M9", 106.880, 24.365], ["M9", 108.480, 10.365], ["M9", 108.480, 17.365], ["M9", 108.480, 24.365], ["M9", 110.080, 10.365], ["M9", 110.080, 17.365], ["M9", 110.080, 24.365], ["M9", 111.680, 10.365], ["M9", 111.680, 17.365], ["M9", 111.680, 24.365], ["M9", 113.280, 10.365], ["M9", 113.280, 17.365], ["M9", 113.280, 24.365], ["M9", 114.880, 10.365], ["M9", 114.880, 17.365], ["M9", 114.880, 24.365], ["M9", 116.480, 10.365], ["M9", 116.480, 17.365], ["M9", 116.480, 24.365], ["M9", 118.080, 10.365], ["M9", 118.080, 17.365], ["M9", 118.080, 24.365], ["M9", 119.680, 10.365], ["M9", 119.680, 17.365], ["M9", 119.680, 24.365], ["M9", 105.280, 60.365], ["M9", 105.280, 67.365], ["M9", 105.280, 74.365], ["M9", 106.880, 60.365], ["M9", 106.880, 67.365], ["M9", 106.880, 74.365], ["M9", 108.480, 60.365], ["M9", 108.480, 67.365], ["M9", 108.480, 74.365], ["M9", 110.080, 60.365], ["M9", 110.080, 67.365], ["M9", 110.080, 74.365], ["M9", 111.680, 60.365], ["M9", 111.680, 67.365], ["M9", 111.680, 74.365], ["M9", 113.280, 60.365], ["M9", 113.280, 67.365], ["M9", 113.280, 74.365], ["M9", 114.880, 60.365], ["M9", 114.880, 67.365], ["M9", 114.880, 74.365], ["M9", 116.480, 60.365], ["M9", 116.480, 67.365], ["M9", 116.480, 74.365], ["M9", 118.080, 60.365], ["M9", 118.080, 67.365], ["M9", 118.080, 74.365], ["M9", 119.680, 60.365], ["M9", 119.680, 67.365], ["M9", 119.680, 74.365], ["M9", 105.280, 110.365], ["M9", 105.280, 117.365], ["M9", 105.280, 124.365], ["M9", 106.880, 110.365], ["M9", 106.880, 117.365], ["M9", 106.880, 124.365], ["M9", 108.480, 110.365], ["M9", 108.480, 117.365], ["M9", 108.480, 124.365], ["M9", 110.080, 110.365], ["M9", 110.080, 117.365], ["M9", 110.080, 124.365], ["M9", 111.680, 110.365], ["M9", 111.680, 117.365], ["M9", 111.680, 124.365], ["M9", 113.280, 110.365], ["M9", 113.280, 117.365], ["M9", 113.280, 124.365], ["M9", 114.880, 110.365], ["M9", 114.880, 117.365], ["M9", 114.880, 124.365], ["M9", 116.480, 110.365], ["M9", 116.480, 117.365], ["M9", 116.480, 124.365], ["M9", 118.080, 110.365], ["M9", 118.080, 117.365], ["M9", 118.080, 124.365], ["M9", 119.680, 110.365], ["M9", 119.680, 117.365], ["M9", 119.680, 124.365], ["M9", 130.880, 35.365], ["M9", 130.880, 42.365], ["M9", 130.880, 49.365], ["M9", 132.480, 35.365], ["M9", 132.480, 42.365], ["M9", 132.480, 49.365], ["M9", 134.080, 35.365], ["M9", 134.080, 42.365], ["M9", 134.080, 49.365], ["M9", 135.680, 35.365], ["M9", 135.680, 42.365], ["M9", 135.680, 49.365], ["M9", 137.280, 35.365], ["M9", 137.280, 42.365], ["M9", 137.280, 49.365], ["M9", 138.880, 35.365], ["M9", 138.880, 42.365], ["M9", 138.880, 49.365], ["M9", 140.480, 35.365], ["M9", 140.480, 42.365], ["M9", 140.480, 49.365], ["M9", 142.080, 35.365], ["M9", 142.080, 42.365], ["M9", 142.080, 49.365], ["M9", 143.680, 35.365], ["M9", 143.680, 42.365], ["M9", 143.680, 49.365], ["M9", 145.280, 35.365], ["M9", 145.280, 42.365], ["M9", 145.280, 49.365], ["M9", 130.880, 85.365], ["M9", 130.880, 92.365], ["M9", 130.880, 99.365], ["M9", 132.480, 85.365], ["M9", 132.480, 92.365], ["M9", 132.480, 99.365], ["M9", 134.080, 85.365], ["M9", 134.080, 92.365], ["M9", 134.080, 99.365], ["M9", 135.680, 85.365], ["M9", 135.680, 92.365], ["M9", 135.680, 99.365], ["M9", 137.280, 85.365], ["M9", 137.280, 92.365], ["M9", 137.280, 99.365], ["M9", 138.880, 85.365], ["M9", 138.880, 92.365], ["M9", 138.880, 99.365], ["M9", 140.480, 85.365], ["M9", 140.480, 92.365], ["M9", 140.480, 99.365], ["M9", 142.080, 85.365], ["M9", 142.080, 92.365], ["M9", 142.080, 99.365], ["M9", 143.680, 85.365], ["M9", 143.680, 92.365], ["M9", 143.680, 99.365], ["M9", 145.280, 85.365], ["M9", 145.280, 92.365], ["M9", 145.280, 99.365], ["M9", 156.480, 10.365], ["M9", 156.480, 17.365], ["M9", 156.480, 24.365], ["M9", 158.080, 10.365], ["M9", 158.080, 17.365], ["M9", 158.080, 24.365], ["M9", 159.680, 10.365], ["M9", 159.680, 17.365], ["M9", 159.680, 24.365], ["M9", 161.280, 10.365], ["M9", 161.280, 17.365], ["M9", 161.280, 24.365], ["M9", 162.880, 10.365], ["M9", 162.880, 17.365], ["M9", 162.880, 24.365], ["M9", 164.480, 10.365], ["M9", 164.480, 17.365], ["M9", 164.480, 24.365], ["M9", 166.080, 10.365], ["M9", 166.080, 17.365], ["M9", 166.080, 24.365], ["M9", 167.680, 10.365], ["M9", 167.680, 17.365], ["M9", 167.680, 24.365], ["M9", 169.280, 10.365], ["M9", 169.280, 17.365], ["M9", 169.280, 24.365], ["M9", 170.880, 10.365], ["M9", 170.880, 17.365], ["M9", 170.880, 24.365], ["M9", 156.480, 60.365], ["M9", 156.480, 67.365], ["M9", 156.480, 74.365], ["M9", 158.080, 60.365], ["M9", 158.080, 67.365], ["M9", 158.080, 74.365], ["M9", 159.680, 60.365], ["M9", 159.680, 67.365], ["M9", 159.680, 74.365], ["M9", 161.280, 60.365], ["M9", 161.280, 67.365], ["M9", 161.280, 74.365], ["M9", 162.880, 60.365], ["M9", 162.880, 67.365], ["M9", 162.880, 74.365], ["M9", 164.480, 60.365], ["M9", 164.480, 67.365], ["M9", 164.480, 74.365], ["M9", 166.080, 60.365], ["M9", 166.080, 67.365], ["M9", 166.080, 74.365], ["M9", 167.680, 60.365], ["M9", 167.680, 67.365], ["M9", 167.680, 74.365], ["M9", 169.280, 60.365], ["M9", 169.280, 67.365], ["M9", 169.280, 74.365], ["M9", 170.880, 60.365], ["M9", 170.880, 67.365], ["M9", 170.880, 74.365], ["M9", 156.480, 110.365], ["M9", 156.480, 117.365], ["M9", 156.480, 124.365], ["M9", 158.080, 110.365], ["M9", 158.080, 117.365], ["M9", 158.080, 124.365], ["M9", 159.680, 110.365], ["M9", 159.680, 117.365], ["M9", 159.680, 124.365], ["M9", 161.280, 110.365], ["M9", 161.280, 117.365], ["M9", 161.280, 124.365], ["M9", 162.880, 110.365], ["M9", 162.880, 117.365], ["M9", 162.880, 124.365], ["M9", 164.480, 110.365], ["M9", 164.480, 117.365], ["M9", 164.480, 124.365], ["M9", 166.080, 110.365], ["M9", 166.080, 117.365], ["M9", 166.080, 124.365], ["M9", 167.680, 110.365], ["M9", 167.680, 117.365], ["M9", 167.680, 124.365], ["M9", 169.280, 110.365], ["M9", 169.280, 117.365], ["M9", 169.280, 124.365], ["M9", 170.880, 110.365], ["M9", 170.880, 117.365], ["M9", 170.880, 124.365], ["M9", 180.480, 35.365], ["M9", 180.480, 42.365], ["M9", 180.480, 49.365], ["M9", 182.080, 35.365], ["M9", 182.080, 42.365], ["M9", 182.080, 49.365], ["M9", 183.680, 35.365], ["M9", 183.680, 42.365], ["M9", 183.680, 49.365], ["M9", 185.280, 35.365], ["M9", 185.280, 42.365], ["M9", 185.280, 49.365], ["M9", 186.880, 35.365], ["M9", 186.880, 42.365], ["M9", 186.880, 49.365], ["M9", 188.480, 35.365], ["M9", 188.480, 42.365], ["M9", 188.480, 49.365], ["M9", 190.080, 35.365], ["M9", 190.080, 42.365], ["M9", 190.080, 49.365], ["M9", 191.680, 35.365], ["M9", 191.680, 42.365], ["M9", 191.680, 49.365], ["M9", 193.280, 35.365], ["M9", 193.280, 42.365], ["M9", 193.280, 49.365], ["M9", 194.880, 35.365], ["M9", 194.880, 42.365], ["M9", 194.880, 49.365], ["M9", 180.480, 85.365], ["M9", 180.480, 92.365], ["M9", 180.480, 99.365], ["M9", 182.080, 85.365], ["M9", 182.080, 92.365], ["M9", 182.080, 99.365], ["M9", 183.680, 85.365], ["M9", 183.680, 92.365], ["M9", 183.680, 99.365], ["M9", 185.280, 85.365], ["M9", 185.280, 92.365], ["M9", 185.280, 99.365], ["M9", 186.880, 85.365], ["M9", 186.880, 92.365], ["M9", 186.880, 99.365], ["M9", 188.480, 85.365], ["M9", 188.480, 92.365], ["M9", 188.480, 99.365], ["M9", 190.080, 85.365], ["M9", 190.080, 92.365], ["M9", 190.080, 99.365], ["M9", 191.680, 85.365], ["M9", 191.680, 92.365], ["M9", 191.680, 99.365], ["M9", 193.280, 85.365], ["M9", 193.280, 92.365], ["M9", 193.280, 99.365], ["M9", 194.880, 85.365], ["M9", 194.880, 92.365], ["M9", 194.880, 99.365]]
sources.VSS = [["M9", 5.280, 35.365], ["M9", 5.280, 42.365], ["M9", 5.280, 49.365], ["M9", 6.880, 35.365], ["M9", 6.880, 42.365], ["M9", 6.880, 49.365], ["M9", 8.480, 35.365], ["M9", 8.480, 42.365], ["M9", 8.480, 49.365], ["M9", 10.080, 35.365], ["M9", 10.080, 42.365], ["M9", 10.080, 49.365], ["M9", 11.680, 35.365], ["M9", 11.680, 42.365], ["M9", 11.680, 49.365], ["M9", 13.280, 35.365], ["M9", 13.280, 42.365], ["M9", 13.280, 49.365], ["M9", 14.880, 35.365], ["M9", 14.880, 42.365], ["M9", 14.880, 49.365], ["M9", 16.480, 35.365], ["M9", 16.480, 42.365], ["M9", 16.480, 49.365], ["M9", 18.080, 35.365], ["M9", 18.080, 42.365], ["M9", 18.080, 49.365], ["M9", 19.680, 35.365], ["M9", 19.680, 42.365], ["M9", 19.680, 49.365], ["M9", 5.280, 85.365], ["M9", 5.280, 92.365], ["M9", 5.280, 99.365], ["M9", 6.880, 85.365], ["M9", 6.880, 92.365], ["M9", 6.880, 99.365], ["M9", 8.480, 85.365], ["M9", 8.480, 92.365], ["M9", 8.480, 99.365], ["M9", 10.080, 85.365], ["M9", 10.080, 92.365], ["M9", 10.080, 99.365], ["M9", 11.680, 85.365], ["M9", 11.680, 92.365], ["M9", 11.680, 99.365], ["M9", 13.280, 85.365], ["M9", 13.280, 92.365], ["M9", 13.280, 99.365], ["M9", 14.880, 85.365], ["M9", 14.880, 92.365], ["M9", 14.880, 99.365], ["M9", 16.480, 85.365], ["M9", 16.480, 92.365], ["M9", 16.480, 99.365], ["M9", 18.080, 85.365], ["M9", 18.080, 92.365], ["M9", 18.080, 99.365], ["M9", 19.680, 85.365], ["M9", 19.680, 92.365], ["M9", 19.680, 99.365], ["M9", 30.880, 10.365], ["M9", 30.880, 17.365], ["M9", 30.880, 24.365], ["M9", 32.480, 10.365], ["M9", 32.480, 17.365], ["M9", 32.480, 24.365], ["M9", 34.080, 10.365], ["M9", 34.080, 17.365], ["M9", 34.080, 24.365], ["M9", 35.680, 10.365], ["M9", 35.680, 17.365], ["M9", 35.680, 24.365], ["M9", 37.280, 10.365], ["M9", 37.280, 17.365], ["M9", 37.280, 24.365], ["M9", 38.880, 10.365], ["M9", 38.880, 17.365], ["M9", 38.880, 24.365], ["M9", 40.480, 10.365], ["M9", 40.480, 17.365], ["M9", 40.480, 24.365], ["M9", 42.080, 10.365], ["M9", 42.080, 17.365], ["M9", 42.080, 24.365], ["M9", 43.680, 10.365], ["M9", 43.680, 17.365], ["M9", 43.680, 24.365], ["M9", 45.280, 10.365], ["M9", 45.280, 17.365], ["M9", 45.280, 24.365], ["M9", 30.880, 60.365], ["M9", 30.880, 67.365], ["M9", 30.880, 74.365], ["M9", 32.480, 60.365], ["M9", 32.480, 67.365], ["M9", 32.480, 74.365], ["M9", 34.080, 60.365], ["M9", 34.080, 67.365], ["M9", 34.080, 74.365], ["M9", 35.680, 60.365], ["M9", 35.680, 67.365], ["M9", 35.680, 74.365], ["M9", 37.280, 60.365], ["M9", 37.280, 67.365], ["M9", 37.280, 74.365], ["M9", 38.880, 60.365], ["M9", 38.880, 67.365], ["M9", 38.880, 74.365], ["M9", 40.480, 60.365], ["M9", 40.480, 67.365], ["M9", 40.480, 74.365], ["M9", 42.080, 60.365], ["M9", 42.080, 67.365], ["M9", 42.080, 74.365], ["M9", 43.680, 60.365], ["M9", 43.680, 67.365], ["M9", 43.680, 74.365], ["M9", 45.280, 60.365], ["M9", 45.280, 67.365], ["M9", 45.280, 74.365], ["M9", 30.880, 110.365], ["M9", 30.880, 117.365], ["M9", 30.880, 124.365], ["M9", 32.480, 110.365], ["M9", 32.480, 117.365], ["M9", 32.480, 124.365], ["M9", 34.080, 110.365], ["M9", 34.080, 117.365], ["M9", 34.080, 124.365], ["M9", 35.680, 110.365], ["M9", 35.680, 117.365], ["M9", 35.680, 124.365], ["M9", 37.280, 110.365], ["M9", 37.280, 117.365], ["M9", 37.280, 124.365], ["M9", 38.880, 110.365], ["M9", 38.880, 117.365], ["M9", 38.880, 124.365], ["M9", 40.480, 110.365], ["M9", 40.480, 117.365], ["M9", 40.480, 124.365], ["M9", 42.080, 110.365], ["M9", 42.080, 117.365], ["M9", 42.080, 124.365], ["M9", 43.680, 110.365], ["M9", 43.680, 117.365], ["M9", 43.680, 124.365], ["M9", 45.280, 110.365], ["M9", 45.280, 117.365], ["M9", 45.280, 124.365], ["M9", 56.480, 35.365], ["M9", 56.480, 42.365], ["M9", 56.480, 49.365], ["M9", 58.080, 35.365], ["M9", 58.080, 42.365], ["M9", 58.080, 49.365], ["M9", 59.680, 35.365], ["M9", 59.680, 42.365], ["M9", 59.680, 49.365], ["M9", 61.280, 35.365], ["M9", 61.280, 42.365], ["M9", 61.280, 49.365], ["M9", 62.880, 35.365], ["M9", 62.880, 42.365], ["M9", 62.880, 49.365], ["M9", 64.480, 35.365], ["M9", 64.480, 42.365], ["M9", 64.480, 49.365], ["M9", 66.080, 35.365], ["M9", 66.080, 42.365], ["M9", 66.080, 49.365], ["M9", 67.680, 35.365], ["M9", 67.680, 42.365], ["M9", 67.680, 49.365], ["M9", 69.280, 35.365], ["M9", 69.280, 42.365], ["M9", 69.280, 49.365], ["M9", 70.880, 35.365], ["M9", 70.880, 42.365], ["M9", 70.880, 49.365], ["M9", 56.480, 85.365], ["M9", 56.480, 92.365], ["M9", 56.480, 99.365], ["M9", 58.080, 85.365], ["M9", 58.080, 92.365], ["M9", 58.080, 99.365], ["M9", 59.680, 85.365], ["M9", 59.680, 92.365], ["M9", 59.680, 99.365], ["M9", 61.280, 85.365], ["M9", 61.280, 92.365], ["M9", 61.280, 99.365], ["M9", 62.880, 85.365], ["M9", 62.880, 92.365], ["M9", 62.880, 99.365], ["M9", 64.480, 85.365], ["M9", 64.480, 92.365], ["M9", 64.480, 99.365], ["M9", 66.080, 85.365], ["M9", 66.080, 92.365], ["M9", 66.080, 99.365], ["M9", 67.680, 85.365], ["M9", 67.680, 92.365], ["M9", 67.680, 99.365], ["M9", 69.280, 85.365], ["M9", 69.280, 92.365], ["M9", 69.280, 99.365], ["M9", 70.880, 85.365], ["M9", 70.880, 92.365], ["M9", 70.880, 99.365], ["M9", 80.480, 10.365], ["M9", 80.480, 17.365], ["M9", 80.480, 24.365], ["M9", 82.080, 10.365], ["M9", 82.080, 17.365], ["M9", 82.080, 24.365], ["M9", 83.680, 10.365], ["M9", 83.680, 17.365], ["M9", 83.680, 24.365], ["M9", 85.280, 10.365], ["M9", 85.280, 17.365], ["M9", 85.280, 24.365], ["M9", 86.880, 10.365], ["M9", 86.880, 17.365], ["M9", 86.880, 24.365], ["M9", 88.480, 10.365], ["M9", 88.480, 17.365], ["M9", 88.480, 24.365], ["M9", 90.080, 10.365], ["M9", 90.080, 17.365], ["M9", 90.080, 24.365], ["M9", 91.680, 10.365], ["M9", 91.680, 17.365], ["M9", 91.680, 24.365], ["M9", 93.280, 10.365], ["M9", 93.280, 17.365], ["M9", 93.280, 24.365], ["M9", 94.880, 10.365], ["M9", 94.880, 17.365], ["M9", 94.880, 24.365], ["M9", 80.480, 60.365], ["M9", 80.480, 67.365], ["M9", 80.480, 74.365], ["M9", 82.080, 60.365], ["M9", 82.080, 67.365], ["M9", 82.080, 74.365], ["M9", 83.680, 60.365], ["M9", 83.680, 67.365], ["M9", 83.680, 74.365], ["M9", 85.280, 60.365], ["M9", 85.280, 67.365], ["M9", 85.280, 74.365], ["M9", 86.880, 60.365], ["M9", 86.880, 67.365], ["M9", 86.880, 74.365], ["M9", 88.480, 60.365], ["M9", 88.480, 67.365], ["M9", 88.480, 74.365], ["M9", 90.080, 60.365], ["M9", 90.080, 67.365], ["M9", 90.080, 74.365], ["M9", 91.680, 60.365], ["M9", 91.680, 67.365], ["M9", 91.680, 74.365], ["M9", 93.280, 60.365], ["M9", 93.280, 67.365], ["M9", 93.280, 74.365], ["M9", 94.880, 60.365], ["M9", 94.880, 67.365], ["M9", 94.880, 74.365], ["M9", 80.480, 110.365], ["M9", 80.480, 117.365], ["M9", 80.480, 124.365], ["M9", 82.080, 110.365], ["M9", 82.080, 117.365], ["M9", 82.080, 124.365], ["M9", 83.680, 110.365], ["M9", 83.680, 117.365], ["M9", 83.680, 124.365], ["M9", 85.280, 110.365], ["M9", 85.280, 117.365], ["M9", 85.280, 124.365], ["M9", 86.880, 110.365], ["M9", 86.880, 117.365], ["M9", 86.880, 124.365], ["M9", 88.480, 110.365], ["M9", 88.480, 117.365], ["M9", 88.480, 124.365], ["M9", 90.080, 110.365], ["M9", 90.080, 117.365], ["M9", 90.080, 124.365], ["M9", 91.680, 110.365], ["M9", 91.680, 117.365], ["M9", 91.680, 124.365], ["M9", 93.280, 110.365], ["M9", 93.280, 117.365], ["M9", 93.280, 124.365], ["M9", 94.880, 110.365], ["M9", 94.880, 117.365], ["M9", 94.880, 124.365], ["M9", 106.080, 35.365], ["M9", 106.080, 42.365], ["M9", 106.080, 49.365], ["M9", 107.680, 35.365], ["M9", 107.680, 42.365], ["M9", 107.680, 49.365], ["M9", 109.280, 35.365], ["M9", 109.280, 42.365], ["M9", 109.280, 49.365], ["M9", 110.880, 35.365], ["M9", 110.880, 42.365], ["M9", 110.880, 49.365], ["M9", 112.480, 35.365], ["M9", 112.480, 42.365], ["M9", 112.480, 49.365], ["M9", 114.080, 35.365], ["M9", 114.080, 42.365], ["M9", 114.080, 49.365], ["M9", 115.680, 35.365], ["M9", 115.680, 42.365], ["M9", 115.680, 49.365], ["M9", 117.280, 35.365], ["M9", 117.280, 42.365], ["M9", 117.280, 49.365], ["M9", 118.880, 35.365], ["M9", 118.880, 42.365], ["M9", 118.880, 49.365], ["M9", 120.480, 35.365], ["M9", 120.480, 42.365], ["M9", 120.480, 49.365], ["M9", 106.080, 85.365], ["M9", 106.080, 92.365], ["M9", 106.080, 99.365], ["M9", 107.680, 85.365], ["M9", 107.680, 92.365], ["M9", 107.680, 99.365], ["M9", 109.280, 85.365], ["M9", 109.280, 92.365], ["M9", 109.280, 99.365], ["M9", 110.880, 85.365], ["M9", 110.880, 92.365], ["M9", 110.880, 99.365], ["M9", 112.480, 85.365], ["M9", 112.480, 92.365], ["M9", 112.480, 99.365], ["M9", 114.080, 85.365], ["M9", 114.080, 92.365], ["M9", 114.080, 99.365], ["M9", 115.680, 85.365], ["M9", 115.680, 92.365], ["M9", 115.680, 99.365], ["M9", 117.280, 85.365], ["M9", 117.280, 92.365], ["M9", 117.280, 99.365], ["M9", 118.880, 85.365], ["M9", 118.880, 92.365], ["M9", 118.880, 99.365], ["M9", 120.480, 85.365], ["M9", 120.480, 92.365], ["M9", 120.480, 99.365], ["M9", 130.080, 10.365], ["M9", 130.080, 17.365], ["M9", 130.080, 24.365], ["M9", 131.680, 10.365], ["M9", 131.680, 17.365], ["M9", 131.680, 24.365], ["M9", 133.280, 10.365], ["M9", 133.280, 17.365], ["M9", 133.280, 24.365], ["M9", 134.880, 10.365], ["M9", 134.880, 17.365], ["M9", 134.880, 24.365], ["M9", 136.480, 10.365], ["M9", 136.480, 17.365], ["M9", 136.480, 24.365], ["M9", 138.080, 10.365], ["M9", 138.080, 17.365], ["M9", 138.080, 24.365], ["M9", 139.680, 10.365], ["M9", 139.680, 17.365], ["M9", 139.680, 24.365], ["M9", 141.280, 10.365], ["M9", 141.280, 17.365], ["M9", 141.280, 24.365], ["M9", 142.880, 10.365], ["M9", 142.880, 17.365], ["M9", 142.880, 24.365], ["M9", 144.480, 10.365], ["M9", 144.480, 17.365], ["M9", 144.480, 24.365], ["M9", 130.080, 60.365], ["M9", 130.080, 67.365], ["M9", 130.080, 74.365], ["M9", 131.680, 60.365], ["M9", 131.680, 67.365], ["M9", 131.680, 74.365], ["M9", 133.280, 60.365], ["M9", 133.280, 67.365], ["M9", 133.280, 74.365], ["M9", 134.880, 60.365], ["M9", 134.880, 67.365], ["M9", 134.880, 74.365], ["M9", 136.480, 60.365], ["M9", 136.480, 67.365], ["M9", 136.480, 74.365], ["M9", 138.080, 60.365], ["M9", 138.080, 67.365], ["M9", 138.080, 74.365], ["M9", 139.680, 60.365], ["M9", 139.680, 67.365], ["M9", 139.680, 74.365], ["M9", 141.280, 60.365], ["M9", 141.280, 67.365], ["M9", 141.280, 74.365], ["M9", 142.880, 60.365], ["M9", 142.880, 67.365], ["M9", 142.880, 74.365], ["M9", 144.480, 60.365], ["M9", 144.480, 67.365], ["M9", 144.480, 74.365], ["M9", 130.080, 110.365], ["M9", 130.080, 117.365], ["M9", 130.080, 124.365], ["M9", 131.680, 110.365], ["M9", 131.680, 117.365], ["M9", 131.680, 124.365], ["M9", 133.280, 110.365], ["M9", 133.280, 117.365], ["M9", 133.280, 124.365], ["M9", 134.880, 110.365], ["M9", 134.880, 117.365], ["M9", 134.880, 124.365], ["M9", 136.480, 110.365], ["M9", 136.480, 117.365], ["M9", 136.480, 124.365], ["M9", 138.080, 110.365], ["M9", 138.080, 117.365], ["M9", 138.080, 124.365], ["M9", 139.680, 110.365], ["M9", 139.680, 117.365], ["M9", 139.680, 124.365], ["M9", 141.280, 110.365], ["M9", 141.280, 117.365], ["M9", 141.280, 124.365], ["M9", 142.880, 110.365], ["M9", 142.880, 117.365], ["M9", 142.880, 124.365], ["M9", 144.480, 110.365], ["M9", 144.480, 117.365], ["M9", 144.480, 124.365], ["M9", 155.680, 35.365], ["M9", 155.680, 42.365], ["M9", 155.680, 49.365], ["M9", 157.280, 35.365], ["M9", 157.280, 42.365], ["M9", 157.280, 49.365], ["M9", 158.880, 35.365], ["M9", 158.880, 42.365], ["M9", 158.880, 49.365], ["M9", 160.480, 35.365], ["M9", 160.480, 42.365], ["M9", 160.480, 49.365], ["M9", 162.080, 35.365], ["M9", 162.080, 42.365], ["M9", 162.080, 49.365], ["M9", 163.680, 35.365], ["M9", 163.680, 42.365], ["M9", 163.680, 49.365], ["M9", 165.280, 35.365], ["M9", 165.280, 42.365], ["M9", 165.280, 49.365], ["M9", 166.880, 35.365], ["M9", 166.880, 42.365], ["M9", 166.880, 49.365], ["M9", 168.480, 35.365], ["M9", 168.480, 42.365], ["M9", 168.480, 49.365], ["M9", 170.080, 35.365], ["M9", 170.080, 42.365], ["M9", 170.080, 49.365], ["M9", 155.680, 85.365], ["M9", 155.680, 92.365], ["M9", 155.680, 99.365], ["M9", 157.280, 85.365], ["M9", 157.280, 92.365], ["M9", 157.280, 99.365], ["M9", 158.880, 85.365], ["M9", 158.880, 92.365], ["M9", 158.880, 99.365], ["M9", 160.480, 85.365], ["M9", 160.480, 92.365], ["M9", 160.480, 99.365], ["M9", 162.080, 85.365], ["M9", 162.080, 92.365], ["M9", 162.080, 99.365], ["M9", 163.680, 85.365], ["M9", 163.680, 92.365], ["M9", 163.680, 99.365], ["M9", 165.280, 85.365], ["M9", 165.280, 92.365], ["M9", 165.280, 99.365], ["M9", 166.880, 85.365], ["M9", 166.880, 92.365], ["M9", 166.880, 99.365], ["M9", 168.480, 85.365], ["M9", 168.480, 92.365], ["M9", 168.480, 99.365], ["M9", 170.080, 85.365], ["M9", 170.080, 92.365], ["M9", 170.080, 99.365], ["M9", 181.280, 10.365], ["M9", 181.280, 17.365], ["M9", 181.280, 24.365], ["M9", 182.880, 10.365], ["M9", 182.880, 17.365], ["M9", 182.880, 24.365], ["M9", 184.480, 10.365], ["M9", 184.480, 17.365], ["M9", 184.480, 24.365], ["M9", 186.080, 10.365], ["M9", 186.080, 17.365], ["M9", 186.080, 24.365], ["M9", 187.680, 10.365], ["M9", 187.680, 17.365], ["M9", 187.680, 24.365], ["M9", 189.280, 10.365], ["M9", 189.280, 17.365], ["M9", 189.280, 24.365], ["M9", 190.880, 10.365], ["M9", 190.880, 17.365], ["M9", 190.880, 24.365], ["M9", 192.480, 10.365], ["M9", 192.480, 17.365], ["M9", 192.480, 24.365], ["M9", 194.080, 10.365], ["M9", 194.080, 17.365], ["M9", 194.080, 24.365], ["M9", 195.680, 10.365], ["M9", 195.680, 17.365], ["M9", 195.680, 24.365], ["M9", 181.280, 60.365], ["M9", 181.280, 67.365], ["M9", 181.280, 74.365], ["M9", 182.880, 60.365], ["M9", 182.880, 67.365], ["M9", 182.880, 74.365], ["M9", 184.480, 60.365], ["M9", 184.480, 67.365], ["M9", 184.480, 74.365], ["M9", 186.080, 60.365], ["M9", 186.080, 67.365], ["M9", 186.080, 74.365], ["M9", 187.680, 60.365], ["M9", 187.680, 67.365], ["M9", 187.680, 74.365], ["M9", 189.280, 60.365], ["M9", 189.280, 67.365], ["M9", 189.280, 74.365], ["M9", 190.880, 60.365], ["M9", 190.880, 67.365], ["M9", 190.880, 74.365], ["M9", 192.480, 60.365], ["M9", 192.480, 67.365], ["M9", 192.480, 74.365], ["M9", 194.080, 60.365], ["M9", 194.080, 67.365], ["M9", 194.080, 74.365], ["M9", 195.680, 60.365], ["M9", 195.680, 67.365], ["M9", 195.680, 74.365], ["M9", 181.280, 110.365], ["M9", 181.280, 117.365], ["M9", 181.280, 124.365], ["M9", 182.880, 110.365], ["M9", 182.880, 117.365], ["M9", 182.880, 124.365], ["M9", 184.480, 110.365], ["M9", 184.480, 117.365], ["M9", 184.480, 124.365], ["M9", 186.080, 110.365], ["M9", 186.080, 117.365], ["M9", 186.080, 124.365], ["M9", 187.680, 110.365], ["M9", 187.680, 117.365], ["M9", 187.680, 124.365], ["M9", 189.280, 110.365], ["M9", 189.280, 117.365], ["M9", 189.280, 124.365], ["M9", 190.880, 110.365], ["M9", 190.880, 117.365], ["M9", 190.880, 124.365], ["M9", 192.480, 110.365], ["M9", 192.480, 117.365], ["M9", 192.480, 124.365], ["M9", 194.080, 110.365], ["M9", 194.080, 117.365], ["M9", 194.080, 124.365], ["M9", 195.680, 110.365], ["M9", 195.680, 117.365], ["M9", 195.680, 124.365]]
