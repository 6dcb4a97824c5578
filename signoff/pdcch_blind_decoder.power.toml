
# feed points where the parent's M8 straps cross the M7 straps of the same net, written by
# make top-feeds
[power]
sources.VDD = [
    ["M7", 4.424, 10.800],
    ["M7", 8.024, 10.800],
    ["M7", 11.624, 10.800],
    ["M7", 15.224, 10.800],
    ["M7", 18.824, 10.800],
    ["M7", 22.424, 10.800],
    ["M7", 26.024, 10.800],
    ["M7", 29.624, 10.800],
    ["M7", 33.224, 10.800],
    ["M7", 36.824, 10.800],
    ["M7", 40.424, 10.800],
    ["M7", 44.024, 10.800],
    ["M7", 47.624, 10.800],
    ["M7", 51.224, 10.800],
    ["M7", 54.824, 10.800],
    ["M7", 58.424, 10.800],
    ["M7", 62.024, 10.800],
    ["M7", 65.624, 10.800],
    ["M7", 69.224, 10.800],
    ["M7", 72.824, 10.800],
    ["M7", 76.424, 10.800],
    ["M7", 80.024, 10.800],
    ["M7", 83.624, 10.800],
    ["M7", 87.224, 10.800],
    ["M7", 90.824, 10.800],
    ["M7", 94.424, 10.800],
    ["M7", 98.024, 10.800],
    ["M7", 101.624, 10.800],
    ["M7", 105.224, 10.800],
    ["M7", 108.824, 10.800],
    ["M7", 112.424, 10.800],
    ["M7", 116.024, 10.800],
    ["M7", 119.624, 10.800],
    ["M7", 123.224, 10.800],
    ["M7", 126.824, 10.800],
    ["M7", 130.424, 10.800],
    ["M7", 134.024, 10.800],
    ["M7", 137.624, 10.800],
    ["M7", 141.224, 10.800],
    ["M7", 144.824, 10.800],
    ["M7", 148.424, 10.800],
    ["M7", 152.024, 10.800],
    ["M7", 155.624, 10.800],
    ["M7", 159.224, 10.800],
    ["M7", 162.824, 10.800],
    ["M7", 166.424, 10.800],
    ["M7", 170.024, 10.800],
    ["M7", 173.624, 10.800],
    ["M7", 177.224, 10.800],
    ["M7", 180.824, 10.800],
    ["M7", 184.424, 10.800],
    ["M7", 188.024, 10.800],
    ["M7", 191.624, 10.800],
    ["M7", 195.224, 10.800],
    ["M7", 198.824, 10.800],
    ["M7", 202.424, 10.800],
    ["M7", 206.024, 10.800],
    ["M7", 209.624, 10.800],
    ["M7", 213.224, 10.800],
    ["M7", 216.824, 10.800],
    ["M7", 220.424, 10.800],
    ["M7", 224.024, 10.800],
    ["M7", 227.624, 10.800],
    ["M7", 231.224, 10.800],
    ["M7", 234.824, 10.800],
    ["M7", 238.424, 10.800],
    ["M7", 242.024, 10.800],
    ["M7", 245.624, 10.800],
    ["M7", 249.224, 10.800],
    ["M7", 252.824, 10.800],
    ["M7", 256.424, 10.800],
    ["M7", 260.024, 10.800],
    ["M7", 263.624, 10.800],
    ["M7", 267.224, 10.800],
    ["M7", 270.824, 10.800],
    ["M7", 274.424, 10.800],
    ["M7", 278.024, 10.800],
    ["M7", 281.624, 10.800],
    ["M7", 285.224, 10.800],
    ["M7", 288.824, 10.800],
    ["M7", 292.424, 10.800],
    ["M7", 296.024, 10.800],
    ["M7", 299.624, 10.800],
    ["M7", 303.224, 10.800],
    ["M7", 306.824, 10.800],
    ["M7", 310.424, 10.800],
    ["M7", 314.024, 10.800],
    ["M7", 317.624, 10.800],
    ["M7", 321.224, 10.800],
    ["M7", 324.824, 10.800],
    ["M7", 328.424, 10.800],
    ["M7", 332.024, 10.800],
    ["M7", 335.624, 10.800],
    ["M7", 339.224, 10.800],
    ["M7", 342.824, 10.800],
    ["M7", 346.424, 10.800],
    ["M7", 350.024, 10.800],
    ["M7", 353.624, 10.800],
    ["M7", 357.224, 10.800],
    ["M7", 360.824, 10.800],
    ["M7", 364.424, 10.800],
    ["M7", 368.024, 10.800],
    ["M7", 371.624, 10.800],
    ["M7", 375.224, 10.800],
    ["M7", 4.424, 54.000],
    ["M7", 8.024, 54.000],
    ["M7", 11.624, 54.000],
    ["M7", 15.224, 54.000],
    ["M7", 18.824, 54.000],
    ["M7", 22.424, 54.000],
    ["M7", 26.024, 54.000],
    ["M7", 29.624, 54.000],
    ["M7", 33.224, 54.000],
    ["M7", 36.824, 54.000],
    ["M7", 40.424, 54.000],
    ["M7", 44.024, 54.000],
    ["M7", 47.624, 54.000],
    ["M7", 51.224, 54.000],
    ["M7", 54.824, 54.000],
    ["M7", 58.424, 54.000],
    ["M7", 62.024, 54.000],
    ["M7", 65.624, 54.000],
    ["M7", 69.224, 54.000],
    ["M7", 72.824, 54.000],
    ["M7", 76.424, 54.000],
    ["M7", 80.024, 54.000],
    ["M7", 83.624, 54.000],
    ["M7", 87.224, 54.000],
    ["M7", 90.824, 54.000],
    ["M7", 94.424, 54.000],
    ["M7", 98.024, 54.000],
    ["M7", 101.624, 54.000],
    ["M7", 105.224, 54.000],
    ["M7", 108.824, 54.000],
    ["M7", 112.424, 54.000],
    ["M7", 116.024, 54.000],
    ["M7", 119.624, 54.000],
    ["M7", 123.224, 54.000],
    ["M7", 126.824, 54.000],
    ["M7", 130.424, 54.000],
    ["M7", 134.024, 54.000],
    ["M7", 137.624, 54.000],
    ["M7", 141.224, 54.000],
    ["M7", 144.824, 54.000],
    ["M7", 148.424, 54.000],
    ["M7", 152.024, 54.000],
    ["M7", 155.624, 54.000],
    ["M7", 159.224, 54.000],
    ["M7", 162.824, 54.000],
    ["M7", 166.424, 54.000],
    ["M7", 170.024, 54.000],
    ["M7", 173.624, 54.000],
    ["M7", 177.224, 54.000],
    ["M7", 180.824, 54.000],
    ["M7", 184.424, 54.000],
    ["M7", 188.024, 54.000],
    ["M7", 191.624, 54.000],
    ["M7", 195.224, 54.000],
    ["M7", 198.824, 54.000],
    ["M7", 202.424, 54.000],
    ["M7", 206.024, 54.000],
    ["M7", 209.624, 54.000],
    ["M7", 213.224, 54.000],
    ["M7", 216.824, 54.000],
    ["M7", 220.424, 54.000],
    ["M7", 224.024, 54.000],
    ["M7", 227.624, 54.000],
    ["M7", 231.224, 54.000],
    ["M7", 234.824, 54.000],
    ["M7", 238.424, 54.000],
    ["M7", 242.024, 54.000],
    ["M7", 245.624, 54.000],
    ["M7", 249.224, 54.000],
    ["M7", 252.824, 54.000],
    ["M7", 256.424, 54.000],
    ["M7", 260.024, 54.000],
    ["M7", 263.624, 54.000],
    ["M7", 267.224, 54.000],
    ["M7", 270.824, 54.000],
    ["M7", 274.424, 54.000],
    ["M7", 278.024, 54.000],
    ["M7", 281.624, 54.000],
    ["M7", 285.224, 54.000],
    ["M7", 288.824, 54.000],
    ["M7", 292.424, 54.000],
    ["M7", 296.024, 54.000],
    ["M7", 299.624, 54.000],
    ["M7", 303.224, 54.000],
    ["M7", 306.824, 54.000],
    ["M7", 310.424, 54.000],
    ["M7", 314.024, 54.000],
    ["M7", 317.624, 54.000],
    ["M7", 321.224, 54.000],
    ["M7", 324.824, 54.000],
    ["M7", 328.424, 54.000],
    ["M7", 332.024, 54.000],
    ["M7", 335.624, 54.000],
    ["M7", 339.224, 54.000],
    ["M7", 342.824, 54.000],
    ["M7", 346.424, 54.000],
    ["M7", 350.024, 54.000],
    ["M7", 353.624, 54.000],
    ["M7", 357.224, 54.000],
    ["M7", 360.824, 54.000],
    ["M7", 364.424, 54.000],
    ["M7", 368.024, 54.000],
    ["M7", 371.624, 54.000],
    ["M7", 375.224, 54.000],
    ["M7", 4.424, 97.200],
    ["M7", 8.024, 97.200],
    ["M7", 11.624, 97.200],
    ["M7", 15.224, 97.200],
    ["M7", 18.824, 97.200],
    ["M7", 22.424, 97.200],
    ["M7", 26.024, 97.200],
    ["M7", 29.624, 97.200],
    ["M7", 33.224, 97.200],
    ["M7", 36.824, 97.200],
    ["M7", 40.424, 97.200],
    ["M7", 44.024, 97.200],
    ["M7", 47.624, 97.200],
    ["M7", 51.224, 97.200],
    ["M7", 54.824, 97.200],
    ["M7", 58.424, 97.200],
    ["M7", 62.024, 97.200],
    ["M7", 65.624, 97.200],
    ["M7", 69.224, 97.200],
    ["M7", 72.824, 97.200],
    ["M7", 76.424, 97.200],
    ["M7", 80.024, 97.200],
    ["M7", 83.624, 97.200],
    ["M7", 87.224, 97.200],
    ["M7", 90.824, 97.200],
    ["M7", 94.424, 97.200],
    ["M7", 98.024, 97.200],
    ["M7", 101.624, 97.200],
    ["M7", 105.224, 97.200],
    ["M7", 108.824, 97.200],
    ["M7", 112.424, 97.200],
    ["M7", 116.024, 97.200],
    ["M7", 119.624, 97.200],
    ["M7", 123.224, 97.200],
    ["M7", 126.824, 97.200],
    ["M7", 130.424, 97.200],
    ["M7", 134.024, 97.200],
    ["M7", 137.624, 97.200],
    ["M7", 141.224, 97.200],
    ["M7", 144.824, 97.200],
    ["M7", 148.424, 97.200],
    ["M7", 152.024, 97.200],
    ["M7", 155.624, 97.200],
    ["M7", 159.224, 97.200],
    ["M7", 162.824, 97.200],
    ["M7", 166.424, 97.200],
    ["M7", 170.024, 97.200],
    ["M7", 173.624, 97.200],
    ["M7", 177.224, 97.200],
    ["M7", 180.824, 97.200],
    ["M7", 184.424, 97.200],
    ["M7", 188.024, 97.200],
    ["M7", 191.624, 97.200],
    ["M7", 195.224, 97.200],
    ["M7", 198.824, 97.200],
    ["M7", 202.424, 97.200],
    ["M7", 206.024, 97.200],
    ["M7", 209.624, 97.200],
    ["M7", 213.224, 97.200],
    ["M7", 216.824, 97.200],
    ["M7", 220.424, 97.200],
    ["M7", 224.024, 97.200],
    ["M7", 227.624, 97.200],
    ["M7", 231.224, 97.200],
    ["M7", 234.824, 97.200],
    ["M7", 238.424, 97.200],
    ["M7", 242.024, 97.200],
    ["M7", 245.624, 97.200],
    ["M7", 249.224, 97.200],
    ["M7", 252.824, 97.200],
    ["M7", 256.424, 97.200],
    ["M7", 260.024, 97.200],
    ["M7", 263.624, 97.200],
    ["M7", 267.224, 97.200],
    ["M7", 270.824, 97.200],
    ["M7", 274.424, 97.200],
    ["M7", 278.024, 97.200],
    ["M7", 281.624, 97.200],
    ["M7", 285.224, 97.200],
    ["M7", 288.824, 97.200],
    ["M7", 292.424, 97.200],
    ["M7", 296.024, 97.200],
    ["M7", 299.624, 97.200],
    ["M7", 303.224, 97.200],
    ["M7", 306.824, 97.200],
    ["M7", 310.424, 97.200],
    ["M7", 314.024, 97.200],
    ["M7", 317.624, 97.200],
    ["M7", 321.224, 97.200],
    ["M7", 324.824, 97.200],
    ["M7", 328.424, 97.200],
    ["M7", 332.024, 97.200],
    ["M7", 335.624, 97.200],
    ["M7", 339.224, 97.200],
    ["M7", 342.824, 97.200],
    ["M7", 346.424, 97.200],
    ["M7", 350.024, 97.200],
    ["M7", 353.624, 97.200],
    ["M7", 357.224, 97.200],
    ["M7", 360.824, 97.200],
    ["M7", 364.424, 97.200],
    ["M7", 368.024, 97.200],
    ["M7", 371.624, 97.200],
    ["M7", 375.224, 97.200],
    ["M7", 4.424, 140.400],
    ["M7", 8.024, 140.400],
    ["M7", 11.624, 140.400],
    ["M7", 15.224, 140.400],
    ["M7", 18.824, 140.400],
    ["M7", 22.424, 140.400],
    ["M7", 26.024, 140.400],
    ["M7", 29.624, 140.400],
    ["M7", 33.224, 140.400],
    ["M7", 36.824, 140.400],
    ["M7", 40.424, 140.400],
    ["M7", 44.024, 140.400],
    ["M7", 47.624, 140.400],
    ["M7", 51.224, 140.400],
    ["M7", 54.824, 140.400],
    ["M7", 58.424, 140.400],
    ["M7", 62.024, 140.400],
    ["M7", 65.624, 140.400],
    ["M7", 69.224, 140.400],
    ["M7", 72.824, 140.400],
    ["M7", 76.424, 140.400],
    ["M7", 80.024, 140.400],
    ["M7", 83.624, 140.400],
    ["M7", 87.224, 140.400],
    ["M7", 90.824, 140.400],
    ["M7", 94.424, 140.400],
    ["M7", 98.024, 140.400],
    ["M7", 101.624, 140.400],
    ["M7", 105.224, 140.400],
    ["M7", 108.824, 140.400],
    ["M7", 112.424, 140.400],
    ["M7", 116.024, 140.400],
    ["M7", 119.624, 140.400],
    ["M7", 123.224, 140.400],
    ["M7", 126.824, 140.400],
    ["M7", 130.424, 140.400],
    ["M7", 134.024, 140.400],
    ["M7", 137.624, 140.400],
    ["M7", 141.224, 140.400],
    ["M7", 144.824, 140.400],
    ["M7", 148.424, 140.400],
    ["M7", 152.024, 140.400],
    ["M7", 155.624, 140.400],
    ["M7", 159.224, 140.400],
    ["M7", 162.824, 140.400],
    ["M7", 166.424, 140.400],
    ["M7", 170.024, 140.400],
    ["M7", 173.624, 140.400],
    ["M7", 177.224, 140.400],
    ["M7", 180.824, 140.400],
    ["M7", 184.424, 140.400],
    ["M7", 188.024, 140.400],
    ["M7", 191.624, 140.400],
    ["M7", 195.224, 140.400],
    ["M7", 198.824, 140.400],
    ["M7", 202.424, 140.400],
    ["M7", 206.024, 140.400],
    ["M7", 209.624, 140.400],
    ["M7", 213.224, 140.400],
    ["M7", 216.824, 140.400],
    ["M7", 220.424, 140.400],
    ["M7", 224.024, 140.400],
    ["M7", 227.624, 140.400],
    ["M7", 231.224, 140.400],
    ["M7", 234.824, 140.400],
    ["M7", 238.424, 140.400],
    ["M7", 242.024, 140.400],
    ["M7", 245.624, 140.400],
    ["M7", 249.224, 140.400],
    ["M7", 252.824, 140.400],
    ["M7", 256.424, 140.400],
    ["M7", 260.024, 140.400],
    ["M7", 263.624, 140.400],
    ["M7", 267.224, 140.400],
    ["M7", 270.824, 140.400],
    ["M7", 274.424, 140.400],
    ["M7", 278.024, 140.400],
    ["M7", 281.624, 140.400],
    ["M7", 285.224, 140.400],
    ["M7", 288.824, 140.400],
    ["M7", 292.424, 140.400],
    ["M7", 296.024, 140.400],
    ["M7", 299.624, 140.400],
    ["M7", 303.224, 140.400],
    ["M7", 306.824, 140.400],
    ["M7", 310.424, 140.400],
    ["M7", 314.024, 140.400],
    ["M7", 317.624, 140.400],
    ["M7", 321.224, 140.400],
    ["M7", 324.824, 140.400],
    ["M7", 328.424, 140.400],
    ["M7", 332.024, 140.400],
    ["M7", 335.624, 140.400],
    ["M7", 339.224, 140.400],
    ["M7", 342.824, 140.400],
    ["M7", 346.424, 140.400],
    ["M7", 350.024, 140.400],
    ["M7", 353.624, 140.400],
    ["M7", 357.224, 140.400],
    ["M7", 360.824, 140.400],
    ["M7", 364.424, 140.400],
    ["M7", 368.024, 140.400],
    ["M7", 371.624, 140.400],
    ["M7", 375.224, 140.400],
    ["M7", 4.424, 183.600],
    ["M7", 8.024, 183.600],
    ["M7", 11.624, 183.600],
    ["M7", 15.224, 183.600],
    ["M7", 18.824, 183.600],
    ["M7", 22.424, 183.600],
    ["M7", 26.024, 183.600],
    ["M7", 29.624, 183.600],
    ["M7", 33.224, 183.600],
    ["M7", 36.824, 183.600],
    ["M7", 40.424, 183.600],
    ["M7", 44.024, 183.600],
    ["M7", 47.624, 183.600],
    ["M7", 51.224, 183.600],
    ["M7", 54.824, 183.600],
    ["M7", 58.424, 183.600],
    ["M7", 62.024, 183.600],
    ["M7", 65.624, 183.600],
    ["M7", 69.224, 183.600],
    ["M7", 72.824, 183.600],
    ["M7", 76.424, 183.600],
    ["M7", 80.024, 183.600],
    ["M7", 83.624, 183.600],
    ["M7", 87.224, 183.600],
    ["M7", 90.824, 183.600],
    ["M7", 94.424, 183.600],
    ["M7", 98.024, 183.600],
    ["M7", 101.624, 183.600],
    ["M7", 105.224, 183.600],
    ["M7", 108.824, 183.600],
    ["M7", 112.424, 183.600],
    ["M7", 116.024, 183.600],
    ["M7", 119.624, 183.600],
    ["M7", 123.224, 183.600],
    ["M7", 126.824, 183.600],
    ["M7", 130.424, 183.600],
    ["M7", 134.024, 183.600],
    ["M7", 137.624, 183.600],
    ["M7", 141.224, 183.600],
    ["M7", 144.824, 183.600],
    ["M7", 148.424, 183.600],
    ["M7", 152.024, 183.600],
    ["M7", 155.624, 183.600],
    ["M7", 159.224, 183.600],
    ["M7", 162.824, 183.600],
    ["M7", 166.424, 183.600],
    ["M7", 170.024, 183.600],
    ["M7", 173.624, 183.600],
    ["M7", 177.224, 183.600],
    ["M7", 180.824, 183.600],
    ["M7", 184.424, 183.600],
    ["M7", 188.024, 183.600],
    ["M7", 191.624, 183.600],
    ["M7", 195.224, 183.600],
    ["M7", 198.824, 183.600],
    ["M7", 202.424, 183.600],
    ["M7", 206.024, 183.600],
    ["M7", 209.624, 183.600],
    ["M7", 213.224, 183.600],
    ["M7", 216.824, 183.600],
    ["M7", 220.424, 183.600],
    ["M7", 224.024, 183.600],
    ["M7", 227.624, 183.600],
    ["M7", 231.224, 183.600],
    ["M7", 234.824, 183.600],
    ["M7", 238.424, 183.600],
    ["M7", 242.024, 183.600],
    ["M7", 245.624, 183.600],
    ["M7", 249.224, 183.600],
    ["M7", 252.824, 183.600],
    ["M7", 256.424, 183.600],
    ["M7", 260.024, 183.600],
    ["M7", 263.624, 183.600],
    ["M7", 267.224, 183.600],
    ["M7", 270.824, 183.600],
    ["M7", 274.424, 183.600],
    ["M7", 278.024, 183.600],
    ["M7", 281.624, 183.600],
    ["M7", 285.224, 183.600],
    ["M7", 288.824, 183.600],
    ["M7", 292.424, 183.600],
    ["M7", 296.024, 183.600],
    ["M7", 299.624, 183.600],
    ["M7", 303.224, 183.600],
    ["M7", 306.824, 183.600],
    ["M7", 310.424, 183.600],
    ["M7", 314.024, 183.600],
    ["M7", 317.624, 183.600],
    ["M7", 321.224, 183.600],
    ["M7", 324.824, 183.600],
    ["M7", 328.424, 183.600],
    ["M7", 332.024, 183.600],
    ["M7", 335.624, 183.600],
    ["M7", 339.224, 183.600],
    ["M7", 342.824, 183.600],
    ["M7", 346.424, 183.600],
    ["M7", 350.024, 183.600],
    ["M7", 353.624, 183.600],
    ["M7", 357.224, 183.600],
    ["M7", 360.824, 183.600],
    ["M7", 364.424, 183.600],
    ["M7", 368.024, 183.600],
    ["M7", 371.624, 183.600],
    ["M7", 375.224, 183.600],
    ["M7", 4.424, 226.800],
    ["M7", 8.024, 226.800],
    ["M7", 11.624, 226.800],
    ["M7", 15.224, 226.800],
    ["M7", 18.824, 226.800],
    ["M7", 22.424, 226.800],
    ["M7", 26.024, 226.800],
    ["M7", 29.624, 226.800],
    ["M7", 33.224, 226.800],
    ["M7", 36.824, 226.800],
    ["M7", 40.424, 226.800],
    ["M7", 44.024, 226.800],
    ["M7", 47.624, 226.800],
    ["M7", 51.224, 226.800],
    ["M7", 54.824, 226.800],
    ["M7", 58.424, 226.800],
    ["M7", 62.024, 226.800],
    ["M7", 65.624, 226.800],
    ["M7", 69.224, 226.800],
    ["M7", 72.824, 226.800],
    ["M7", 76.424, 226.800],
    ["M7", 80.024, 226.800],
    ["M7", 83.624, 226.800],
    ["M7", 87.224, 226.800],
    ["M7", 90.824, 226.800],
    ["M7", 94.424, 226.800],
    ["M7", 98.024, 226.800],
    ["M7", 101.624, 226.800],
    ["M7", 105.224, 226.800],
    ["M7", 108.824, 226.800],
    ["M7", 112.424, 226.800],
    ["M7", 116.024, 226.800],
    ["M7", 119.624, 226.800],
    ["M7", 123.224, 226.800],
    ["M7", 126.824, 226.800],
    ["M7", 130.424, 226.800],
    ["M7", 134.024, 226.800],
    ["M7", 137.624, 226.800],
    ["M7", 141.224, 226.800],
    ["M7", 144.824, 226.800],
    ["M7", 148.424, 226.800],
    ["M7", 152.024, 226.800],
    ["M7", 155.624, 226.800],
    ["M7", 159.224, 226.800],
    ["M7", 162.824, 226.800],
    ["M7", 166.424, 226.800],
    ["M7", 170.024, 226.800],
    ["M7", 173.624, 226.800],
    ["M7", 177.224, 226.800],
    ["M7", 180.824, 226.800],
    ["M7", 184.424, 226.800],
    ["M7", 188.024, 226.800],
    ["M7", 4.424, 270.000],
    ["M7", 8.024, 270.000],
    ["M7", 11.624, 270.000],
    ["M7", 15.224, 270.000],
    ["M7", 18.824, 270.000],
    ["M7", 22.424, 270.000],
    ["M7", 26.024, 270.000],
    ["M7", 29.624, 270.000],
    ["M7", 33.224, 270.000],
    ["M7", 36.824, 270.000],
    ["M7", 40.424, 270.000],
    ["M7", 44.024, 270.000],
    ["M7", 47.624, 270.000],
    ["M7", 51.224, 270.000],
    ["M7", 54.824, 270.000],
    ["M7", 58.424, 270.000],
    ["M7", 62.024, 270.000],
    ["M7", 65.624, 270.000],
    ["M7", 69.224, 270.000],
    ["M7", 72.824, 270.000],
    ["M7", 76.424, 270.000],
    ["M7", 80.024, 270.000],
    ["M7", 83.624, 270.000],
    ["M7", 87.224, 270.000],
    ["M7", 90.824, 270.000],
    ["M7", 94.424, 270.000],
    ["M7", 98.024, 270.000],
    ["M7", 101.624, 270.000],
    ["M7", 105.224, 270.000],
    ["M7", 108.824, 270.000],
    ["M7", 112.424, 270.000],
    ["M7", 116.024, 270.000],
    ["M7", 119.624, 270.000],
    ["M7", 123.224, 270.000],
    ["M7", 126.824, 270.000],
    ["M7", 130.424, 270.000],
    ["M7", 134.024, 270.000],
    ["M7", 137.624, 270.000],
    ["M7", 141.224, 270.000],
    ["M7", 144.824, 270.000],
    ["M7", 148.424, 270.000],
    ["M7", 152.024, 270.000],
    ["M7", 155.624, 270.000],
    ["M7", 159.224, 270.000],
    ["M7", 162.824, 270.000],
    ["M7", 166.424, 270.000],
    ["M7", 170.024, 270.000],
    ["M7", 173.624, 270.000],
    ["M7", 177.224, 270.000],
    ["M7", 180.824, 270.000],
    ["M7", 184.424, 270.000],
    ["M7", 188.024, 270.000],
    ["M7", 4.424, 313.200],
    ["M7", 8.024, 313.200],
    ["M7", 11.624, 313.200],
    ["M7", 15.224, 313.200],
    ["M7", 18.824, 313.200],
    ["M7", 22.424, 313.200],
    ["M7", 26.024, 313.200],
    ["M7", 29.624, 313.200],
    ["M7", 33.224, 313.200],
    ["M7", 36.824, 313.200],
    ["M7", 40.424, 313.200],
    ["M7", 44.024, 313.200],
    ["M7", 47.624, 313.200],
    ["M7", 51.224, 313.200],
    ["M7", 54.824, 313.200],
    ["M7", 58.424, 313.200],
    ["M7", 62.024, 313.200],
    ["M7", 65.624, 313.200],
    ["M7", 69.224, 313.200],
    ["M7", 72.824, 313.200],
    ["M7", 76.424, 313.200],
    ["M7", 80.024, 313.200],
    ["M7", 83.624, 313.200],
    ["M7", 87.224, 313.200],
    ["M7", 90.824, 313.200],
    ["M7", 94.424, 313.200],
    ["M7", 98.024, 313.200],
    ["M7", 101.624, 313.200],
    ["M7", 105.224, 313.200],
    ["M7", 108.824, 313.200],
    ["M7", 112.424, 313.200],
    ["M7", 116.024, 313.200],
    ["M7", 119.624, 313.200],
    ["M7", 123.224, 313.200],
    ["M7", 126.824, 313.200],
    ["M7", 130.424, 313.200],
    ["M7", 134.024, 313.200],
    ["M7", 137.624, 313.200],
    ["M7", 141.224, 313.200],
    ["M7", 144.824, 313.200],
    ["M7", 148.424, 313.200],
    ["M7", 152.024, 313.200],
    ["M7", 155.624, 313.200],
    ["M7", 159.224, 313.200],
    ["M7", 162.824, 313.200],
    ["M7", 166.424, 313.200],
    ["M7", 170.024, 313.200],
    ["M7", 173.624, 313.200],
    ["M7", 177.224, 313.200],
    ["M7", 180.824, 313.200],
    ["M7", 184.424, 313.200],
    ["M7", 188.024, 313.200],
    ["M7", 4.424, 356.400],
    ["M7", 8.024, 356.400],
    ["M7", 11.624, 356.400],
    ["M7", 15.224, 356.400],
    ["M7", 18.824, 356.400],
    ["M7", 22.424, 356.400],
    ["M7", 26.024, 356.400],
    ["M7", 29.624, 356.400],
    ["M7", 33.224, 356.400],
    ["M7", 36.824, 356.400],
    ["M7", 40.424, 356.400],
    ["M7", 44.024, 356.400],
    ["M7", 47.624, 356.400],
    ["M7", 51.224, 356.400],
    ["M7", 54.824, 356.400],
    ["M7", 58.424, 356.400],
    ["M7", 62.024, 356.400],
    ["M7", 65.624, 356.400],
    ["M7", 69.224, 356.400],
    ["M7", 72.824, 356.400],
    ["M7", 76.424, 356.400],
    ["M7", 80.024, 356.400],
    ["M7", 83.624, 356.400],
    ["M7", 87.224, 356.400],
    ["M7", 90.824, 356.400],
    ["M7", 94.424, 356.400],
    ["M7", 98.024, 356.400],
    ["M7", 101.624, 356.400],
    ["M7", 105.224, 356.400],
    ["M7", 108.824, 356.400],
    ["M7", 112.424, 356.400],
    ["M7", 116.024, 356.400],
    ["M7", 119.624, 356.400],
    ["M7", 123.224, 356.400],
    ["M7", 126.824, 356.400],
    ["M7", 130.424, 356.400],
    ["M7", 134.024, 356.400],
    ["M7", 137.624, 356.400],
    ["M7", 141.224, 356.400],
    ["M7", 144.824, 356.400],
    ["M7", 148.424, 356.400],
    ["M7", 152.024, 356.400],
    ["M7", 155.624, 356.400],
    ["M7", 159.224, 356.400],
    ["M7", 162.824, 356.400],
    ["M7", 166.424, 356.400],
    ["M7", 170.024, 356.400],
    ["M7", 173.624, 356.400],
    ["M7", 177.224, 356.400],
    ["M7", 180.824, 356.400],
    ["M7", 184.424, 356.400],
    ["M7", 188.024, 356.400]
]
sources.VSS = [
    ["M7", 3.080, 32.400],
    ["M7", 6.680, 32.400],
    ["M7", 10.280, 32.400],
    ["M7", 13.880, 32.400],
    ["M7", 17.480, 32.400],
    ["M7", 21.080, 32.400],
    ["M7", 24.680, 32.400],
    ["M7", 28.280, 32.400],
    ["M7", 31.880, 32.400],
    ["M7", 35.480, 32.400],
    ["M7", 39.080, 32.400],
    ["M7", 42.680, 32.400],
    ["M7", 46.280, 32.400],
    ["M7", 49.880, 32.400],
    ["M7", 53.480, 32.400],
    ["M7", 57.080, 32.400],
    ["M7", 60.680, 32.400],
    ["M7", 64.280, 32.400],
    ["M7", 67.880, 32.400],
    ["M7", 71.480, 32.400],
    ["M7", 75.080, 32.400],
    ["M7", 78.680, 32.400],
    ["M7", 82.280, 32.400],
    ["M7", 85.880, 32.400],
    ["M7", 89.480, 32.400],
    ["M7", 93.080, 32.400],
    ["M7", 96.680, 32.400],
    ["M7", 100.280, 32.400],
    ["M7", 103.880, 32.400],
    ["M7", 107.480, 32.400],
    ["M7", 111.080, 32.400],
    ["M7", 114.680, 32.400],
    ["M7", 118.280, 32.400],
    ["M7", 121.880, 32.400],
    ["M7", 125.480, 32.400],
    ["M7", 129.080, 32.400],
    ["M7", 132.680, 32.400],
    ["M7", 136.280, 32.400],
    ["M7", 139.880, 32.400],
    ["M7", 143.480, 32.400],
    ["M7", 147.080, 32.400],
    ["M7", 150.680, 32.400],
    ["M7", 154.280, 32.400],
    ["M7", 157.880, 32.400],
    ["M7", 161.480, 32.400],
    ["M7", 165.080, 32.400],
    ["M7", 168.680, 32.400],
    ["M7", 172.280, 32.400],
    ["M7", 175.880, 32.400],
    ["M7", 179.480, 32.400],
    ["M7", 183.080, 32.400],
    ["M7", 186.680, 32.400],
    ["M7", 190.280, 32.400],
    ["M7", 193.880, 32.400],
    ["M7", 197.480, 32.400],
    ["M7", 201.080, 32.400],
    ["M7", 204.680, 32.400],
    ["M7", 208.280, 32.400],
    ["M7", 211.880, 32.400],
    ["M7", 215.480, 32.400],
    ["M7", 219.080, 32.400],
    ["M7", 222.680, 32.400],
    ["M7", 226.280, 32.400],
    ["M7", 229.880, 32.400],
    ["M7", 233.480, 32.400],
    ["M7", 237.080, 32.400],
    ["M7", 240.680, 32.400],
    ["M7", 244.280, 32.400],
    ["M7", 247.880, 32.400],
    ["M7", 251.480, 32.400],
    ["M7", 255.080, 32.400],
    ["M7", 258.680, 32.400],
    ["M7", 262.280, 32.400],
    ["M7", 265.880, 32.400],
    ["M7", 269.480, 32.400],
    ["M7", 273.080, 32.400],
    ["M7", 276.680, 32.400],
    ["M7", 280.280, 32.400],
    ["M7", 283.880, 32.400],
    ["M7", 287.480, 32.400],
    ["M7", 291.080, 32.400],
    ["M7", 294.680, 32.400],
    ["M7", 298.280, 32.400],
    ["M7", 301.880, 32.400],
    ["M7", 305.480, 32.400],
    ["M7", 309.080, 32.400],
    ["M7", 312.680, 32.400],
    ["M7", 316.280, 32.400],
    ["M7", 319.880, 32.400],
    ["M7", 323.480, 32.400],
    ["M7", 327.080, 32.400],
    ["M7", 330.680, 32.400],
    ["M7", 334.280, 32.400],
    ["M7", 337.880, 32.400],
    ["M7", 341.480, 32.400],
    ["M7", 345.080, 32.400],
    ["M7", 348.680, 32.400],
    ["M7", 352.280, 32.400],
    ["M7", 355.880, 32.400],
    ["M7", 359.480, 32.400],
    ["M7", 363.080, 32.400],
    ["M7", 366.680, 32.400],
    ["M7", 370.280, 32.400],
    ["M7", 373.880, 32.400],
    ["M7", 3.080, 75.600],
    ["M7", 6.680, 75.600],
    ["M7", 10.280, 75.600],
    ["M7", 13.880, 75.600],
    ["M7", 17.480, 75.600],
    ["M7", 21.080, 75.600],
    ["M7", 24.680, 75.600],
    ["M7", 28.280, 75.600],
    ["M7", 31.880, 75.600],
    ["M7", 35.480, 75.600],
    ["M7", 39.080, 75.600],
    ["M7", 42.680, 75.600],
    ["M7", 46.280, 75.600],
    ["M7", 49.880, 75.600],
    ["M7", 53.480, 75.600],
    ["M7", 57.080, 75.600],
    ["M7", 60.680, 75.600],
    ["M7", 64.280, 75.600],
    ["M7", 67.880, 75.600],
    ["M7", 71.480, 75.600],
    ["M7", 75.080, 75.600],
    ["M7", 78.680, 75.600],
    ["M7", 82.280, 75.600],
    ["M7", 85.880, 75.600],
    ["M7", 89.480, 75.600],
    ["M7", 93.080, 75.600],
    ["M7", 96.680, 75.600],
    ["M7", 100.280, 75.600],
    ["M7", 103.880, 75.600],
    ["M7", 107.480, 75.600],
    ["M7", 111.080, 75.600],
    ["M7", 114.680, 75.600],
    ["M7", 118.280, 75.600],
    ["M7", 121.880, 75.600],
    ["M7", 125.480, 75.600],
    ["M7", 129.080, 75.600],
    ["M7", 132.680, 75.600],
    ["M7", 136.280, 75.600],
    ["M7", 139.880, 75.600],
    ["M7", 143.480, 75.600],
    ["M7", 147.080, 75.600],
    ["M7", 150.680, 75.600],
    ["M7", 154.280, 75.600],
    ["M7", 157.880, 75.600],
    ["M7", 161.480, 75.600],
    ["M7", 165.080, 75.600],
    ["M7", 168.680, 75.600],
    ["M7", 172.280, 75.600],
    ["M7", 175.880, 75.600],
    ["M7", 179.480, 75.600],
    ["M7", 183.080, 75.600],
    ["M7", 186.680, 75.600],
    ["M7", 190.280, 75.600],
    ["M7", 193.880, 75.600],
    ["M7", 197.480, 75.600],
    ["M7", 201.080, 75.600],
    ["M7", 204.680, 75.600],
    ["M7", 208.280, 75.600],
    ["M7", 211.880, 75.600],
    ["M7", 215.480, 75.600],
    ["M7", 219.080, 75.600],
    ["M7", 222.680, 75.600],
    ["M7", 226.280, 75.600],
    ["M7", 229.880, 75.600],
    ["M7", 233.480, 75.600],
    ["M7", 237.080, 75.600],
    ["M7", 240.680, 75.600],
    ["M7", 244.280, 75.600],
    ["M7", 247.880, 75.600],
    ["M7", 251.480, 75.600],
    ["M7", 255.080, 75.600],
    ["M7", 258.680, 75.600],
    ["M7", 262.280, 75.600],
    ["M7", 265.880, 75.600],
    ["M7", 269.480, 75.600],
    ["M7", 273.080, 75.600],
    ["M7", 276.680, 75.600],
    ["M7", 280.280, 75.600],
    ["M7", 283.880, 75.600],
    ["M7", 287.480, 75.600],
    ["M7", 291.080, 75.600],
    ["M7", 294.680, 75.600],
    ["M7", 298.280, 75.600],
    ["M7", 301.880, 75.600],
    ["M7", 305.480, 75.600],
    ["M7", 309.080, 75.600],
    ["M7", 312.680, 75.600],
    ["M7", 316.280, 75.600],
    ["M7", 319.880, 75.600],
    ["M7", 323.480, 75.600],
    ["M7", 327.080, 75.600],
    ["M7", 330.680, 75.600],
    ["M7", 334.280, 75.600],
    ["M7", 337.880, 75.600],
    ["M7", 341.480, 75.600],
    ["M7", 345.080, 75.600],
    ["M7", 348.680, 75.600],
    ["M7", 352.280, 75.600],
    ["M7", 355.880, 75.600],
    ["M7", 359.480, 75.600],
    ["M7", 363.080, 75.600],
    ["M7", 366.680, 75.600],
    ["M7", 370.280, 75.600],
    ["M7", 373.880, 75.600],
    ["M7", 3.080, 118.800],
    ["M7", 6.680, 118.800],
    ["M7", 10.280, 118.800],
    ["M7", 13.880, 118.800],
    ["M7", 17.480, 118.800],
    ["M7", 21.080, 118.800],
    ["M7", 24.680, 118.800],
    ["M7", 28.280, 118.800],
    ["M7", 31.880, 118.800],
    ["M7", 35.480, 118.800],
    ["M7", 39.080, 118.800],
    ["M7", 42.680, 118.800],
    ["M7", 46.280, 118.800],
    ["M7", 49.880, 118.800],
    ["M7", 53.480, 118.800],
    ["M7", 57.080, 118.800],
    ["M7", 60.680, 118.800],
    ["M7", 64.280, 118.800],
    ["M7", 67.880, 118.800],
    ["M7", 71.480, 118.800],
    ["M7", 75.080, 118.800],
    ["M7", 78.680, 118.800],
    ["M7", 82.280, 118.800],
    ["M7", 85.880, 118.800],
    ["M7", 89.480, 118.800],
    ["M7", 93.080, 118.800],
    ["M7", 96.680, 118.800],
    ["M7", 100.280, 118.800],
    ["M7", 103.880, 118.800],
    ["M7", 107.480, 118.800],
    ["M7", 111.080, 118.800],
    ["M7", 114.680, 118.800],
    ["M7", 118.280, 118.800],
    ["M7", 121.880, 118.800],
    ["M7", 125.480, 118.800],
    ["M7", 129.080, 118.800],
    ["M7", 132.680, 118.800],
    ["M7", 136.280, 118.800],
    ["M7", 139.880, 118.800],
    ["M7", 143.480, 118.800],
    ["M7", 147.080, 118.800],
    ["M7", 150.680, 118.800],
    ["M7", 154.280, 118.800],
    ["M7", 157.880, 118.800],
    ["M7", 161.480, 118.800],
    ["M7", 165.080, 118.800],
    ["M7", 168.680, 118.800],
    ["M7", 172.280, 118.800],
    ["M7", 175.880, 118.800],
    ["M7", 179.480, 118.800],
    ["M7", 183.080, 118.800],
    ["M7", 186.680, 118.800],
    ["M7", 190.280, 118.800],
    ["M7", 193.880, 118.800],
    ["M7", 197.480, 118.800],
    ["M7", 201.080, 118.800],
    ["M7", 204.680, 118.800],
    ["M7", 208.280, 118.800],
    ["M7", 211.880, 118.800],
    ["M7", 215.480, 118.800],
    ["M7", 219.080, 118.800],
    ["M7", 222.680, 118.800],
    ["M7", 226.280, 118.800],
    ["M7", 229.880, 118.800],
    ["M7", 233.480, 118.800],
    ["M7", 237.080, 118.800],
    ["M7", 240.680, 118.800],
    ["M7", 244.280, 118.800],
    ["M7", 247.880, 118.800],
    ["M7", 251.480, 118.800],
    ["M7", 255.080, 118.800],
    ["M7", 258.680, 118.800],
    ["M7", 262.280, 118.800],
    ["M7", 265.880, 118.800],
    ["M7", 269.480, 118.800],
    ["M7", 273.080, 118.800],
    ["M7", 276.680, 118.800],
    ["M7", 280.280, 118.800],
    ["M7", 283.880, 118.800],
    ["M7", 287.480, 118.800],
    ["M7", 291.080, 118.800],
    ["M7", 294.680, 118.800],
    ["M7", 298.280, 118.800],
    ["M7", 301.880, 118.800],
    ["M7", 305.480, 118.800],
    ["M7", 309.080, 118.800],
    ["M7", 312.680, 118.800],
    ["M7", 316.280, 118.800],
    ["M7", 319.880, 118.800],
    ["M7", 323.480, 118.800],
    ["M7", 327.080, 118.800],
    ["M7", 330.680, 118.800],
    ["M7", 334.280, 118.800],
    ["M7", 337.880, 118.800],
    ["M7", 341.480, 118.800],
    ["M7", 345.080, 118.800],
    ["M7", 348.680, 118.800],
    ["M7", 352.280, 118.800],
    ["M7", 355.880, 118.800],
    ["M7", 359.480, 118.800],
    ["M7", 363.080, 118.800],
    ["M7", 366.680, 118.800],
    ["M7", 370.280, 118.800],
    ["M7", 373.880, 118.800],
    ["M7", 3.080, 162.000],
    ["M7", 6.680, 162.000],
    ["M7", 10.280, 162.000],
    ["M7", 13.880, 162.000],
    ["M7", 17.480, 162.000],
    ["M7", 21.080, 162.000],
    ["M7", 24.680, 162.000],
    ["M7", 28.280, 162.000],
    ["M7", 31.880, 162.000],
    ["M7", 35.480, 162.000],
    ["M7", 39.080, 162.000],
    ["M7", 42.680, 162.000],
    ["M7", 46.280, 162.000],
    ["M7", 49.880, 162.000],
    ["M7", 53.480, 162.000],
    ["M7", 57.080, 162.000],
    ["M7", 60.680, 162.000],
    ["M7", 64.280, 162.000],
    ["M7", 67.880, 162.000],
    ["M7", 71.480, 162.000],
    ["M7", 75.080, 162.000],
    ["M7", 78.680, 162.000],
    ["M7", 82.280, 162.000],
    ["M7", 85.880, 162.000],
    ["M7", 89.480, 162.000],
    ["M7", 93.080, 162.000],
    ["M7", 96.680, 162.000],
    ["M7", 100.280, 162.000],
    ["M7", 103.880, 162.000],
    ["M7", 107.480, 162.000],
    ["M7", 111.080, 162.000],
    ["M7", 114.680, 162.000],
    ["M7", 118.280, 162.000],
    ["M7", 121.880, 162.000],
    ["M7", 125.480, 162.000],
    ["M7", 129.080, 162.000],
    ["M7", 132.680, 162.000],
    ["M7", 136.280, 162.000],
    ["M7", 139.880, 162.000],
    ["M7", 143.480, 162.000],
    ["M7", 147.080, 162.000],
    ["M7", 150.680, 162.000],
    ["M7", 154.280, 162.000],
    ["M7", 157.880, 162.000],
    ["M7", 161.480, 162.000],
    ["M7", 165.080, 162.000],
    ["M7", 168.680, 162.000],
    ["M7", 172.280, 162.000],
    ["M7", 175.880, 162.000],
    ["M7", 179.480, 162.000],
    ["M7", 183.080, 162.000],
    ["M7", 186.680, 162.000],
    ["M7", 190.280, 162.000],
    ["M7", 193.880, 162.000],
    ["M7", 197.480, 162.000],
    ["M7", 201.080, 162.000],
    ["M7", 204.680, 162.000],
    ["M7", 208.280, 162.000],
    ["M7", 211.880, 162.000],
    ["M7", 215.480, 162.000],
    ["M7", 219.080, 162.000],
    ["M7", 222.680, 162.000],
    ["M7", 226.280, 162.000],
    ["M7", 229.880, 162.000],
    ["M7", 233.480, 162.000],
    ["M7", 237.080, 162.000],
    ["M7", 240.680, 162.000],
    ["M7", 244.280, 162.000],
    ["M7", 247.880, 162.000],
    ["M7", 251.480, 162.000],
    ["M7", 255.080, 162.000],
    ["M7", 258.680, 162.000],
    ["M7", 262.280, 162.000],
    ["M7", 265.880, 162.000],
    ["M7", 269.480, 162.000],
    ["M7", 273.080, 162.000],
    ["M7", 276.680, 162.000],
    ["M7", 280.280, 162.000],
    ["M7", 283.880, 162.000],
    ["M7", 287.480, 162.000],
    ["M7", 291.080, 162.000],
    ["M7", 294.680, 162.000],
    ["M7", 298.280, 162.000],
    ["M7", 301.880, 162.000],
    ["M7", 305.480, 162.000],
    ["M7", 309.080, 162.000],
    ["M7", 312.680, 162.000],
    ["M7", 316.280, 162.000],
    ["M7", 319.880, 162.000],
    ["M7", 323.480, 162.000],
    ["M7", 327.080, 162.000],
    ["M7", 330.680, 162.000],
    ["M7", 334.280, 162.000],
    ["M7", 337.880, 162.000],
    ["M7", 341.480, 162.000],
    ["M7", 345.080, 162.000],
    ["M7", 348.680, 162.000],
    ["M7", 352.280, 162.000],
    ["M7", 355.880, 162.000],
    ["M7", 359.480, 162.000],
    ["M7", 363.080, 162.000],
    ["M7", 366.680, 162.000],
    ["M7", 370.280, 162.000],
    ["M7", 373.880, 162.000],
    ["M7", 3.080, 205.200],
    ["M7", 6.680, 205.200],
    ["M7", 10.280, 205.200],
    ["M7", 13.880, 205.200],
    ["M7", 17.480, 205.200],
    ["M7", 21.080, 205.200],
    ["M7", 24.680, 205.200],
    ["M7", 28.280, 205.200],
    ["M7", 31.880, 205.200],
    ["M7", 35.480, 205.200],
    ["M7", 39.080, 205.200],
    ["M7", 42.680, 205.200],
    ["M7", 46.280, 205.200],
    ["M7", 49.880, 205.200],
    ["M7", 53.480, 205.200],
    ["M7", 57.080, 205.200],
    ["M7", 60.680, 205.200],
    ["M7", 64.280, 205.200],
    ["M7", 67.880, 205.200],
    ["M7", 71.480, 205.200],
    ["M7", 75.080, 205.200],
    ["M7", 78.680, 205.200],
    ["M7", 82.280, 205.200],
    ["M7", 85.880, 205.200],
    ["M7", 89.480, 205.200],
    ["M7", 93.080, 205.200],
    ["M7", 96.680, 205.200],
    ["M7", 100.280, 205.200],
    ["M7", 103.880, 205.200],
    ["M7", 107.480, 205.200],
    ["M7", 111.080, 205.200],
    ["M7", 114.680, 205.200],
    ["M7", 118.280, 205.200],
    ["M7", 121.880, 205.200],
    ["M7", 125.480, 205.200],
    ["M7", 129.080, 205.200],
    ["M7", 132.680, 205.200],
    ["M7", 136.280, 205.200],
    ["M7", 139.880, 205.200],
    ["M7", 143.480, 205.200],
    ["M7", 147.080, 205.200],
    ["M7", 150.680, 205.200],
    ["M7", 154.280, 205.200],
    ["M7", 157.880, 205.200],
    ["M7", 161.480, 205.200],
    ["M7", 165.080, 205.200],
    ["M7", 168.680, 205.200],
    ["M7", 172.280, 205.200],
    ["M7", 175.880, 205.200],
    ["M7", 179.480, 205.200],
    ["M7", 183.080, 205.200],
    ["M7", 186.680, 205.200],
    ["M7", 3.080, 248.400],
    ["M7", 6.680, 248.400],
    ["M7", 10.280, 248.400],
    ["M7", 13.880, 248.400],
    ["M7", 17.480, 248.400],
    ["M7", 21.080, 248.400],
    ["M7", 24.680, 248.400],
    ["M7", 28.280, 248.400],
    ["M7", 31.880, 248.400],
    ["M7", 35.480, 248.400],
    ["M7", 39.080, 248.400],
    ["M7", 42.680, 248.400],
    ["M7", 46.280, 248.400],
    ["M7", 49.880, 248.400],
    ["M7", 53.480, 248.400],
    ["M7", 57.080, 248.400],
    ["M7", 60.680, 248.400],
    ["M7", 64.280, 248.400],
    ["M7", 67.880, 248.400],
    ["M7", 71.480, 248.400],
    ["M7", 75.080, 248.400],
    ["M7", 78.680, 248.400],
    ["M7", 82.280, 248.400],
    ["M7", 85.880, 248.400],
    ["M7", 89.480, 248.400],
    ["M7", 93.080, 248.400],
    ["M7", 96.680, 248.400],
    ["M7", 100.280, 248.400],
    ["M7", 103.880, 248.400],
    ["M7", 107.480, 248.400],
    ["M7", 111.080, 248.400],
    ["M7", 114.680, 248.400],
    ["M7", 118.280, 248.400],
    ["M7", 121.880, 248.400],
    ["M7", 125.480, 248.400],
    ["M7", 129.080, 248.400],
    ["M7", 132.680, 248.400],
    ["M7", 136.280, 248.400],
    ["M7", 139.880, 248.400],
    ["M7", 143.480, 248.400],
    ["M7", 147.080, 248.400],
    ["M7", 150.680, 248.400],
    ["M7", 154.280, 248.400],
    ["M7", 157.880, 248.400],
    ["M7", 161.480, 248.400],
    ["M7", 165.080, 248.400],
    ["M7", 168.680, 248.400],
    ["M7", 172.280, 248.400],
    ["M7", 175.880, 248.400],
    ["M7", 179.480, 248.400],
    ["M7", 183.080, 248.400],
    ["M7", 186.680, 248.400],
    ["M7", 3.080, 291.600],
    ["M7", 6.680, 291.600],
    ["M7", 10.280, 291.600],
    ["M7", 13.880, 291.600],
    ["M7", 17.480, 291.600],
    ["M7", 21.080, 291.600],
    ["M7", 24.680, 291.600],
    ["M7", 28.280, 291.600],
    ["M7", 31.880, 291.600],
    ["M7", 35.480, 291.600],
    ["M7", 39.080, 291.600],
    ["M7", 42.680, 291.600],
    ["M7", 46.280, 291.600],
    ["M7", 49.880, 291.600],
    ["M7", 53.480, 291.600],
    ["M7", 57.080, 291.600],
    ["M7", 60.680, 291.600],
    ["M7", 64.280, 291.600],
    ["M7", 67.880, 291.600],
    ["M7", 71.480, 291.600],
    ["M7", 75.080, 291.600],
    ["M7", 78.680, 291.600],
    ["M7", 82.280, 291.600],
    ["M7", 85.880, 291.600],
    ["M7", 89.480, 291.600],
    ["M7", 93.080, 291.600],
    ["M7", 96.680, 291.600],
    ["M7", 100.280, 291.600],
    ["M7", 103.880, 291.600],
    ["M7", 107.480, 291.600],
    ["M7", 111.080, 291.600],
    ["M7", 114.680, 291.600],
    ["M7", 118.280, 291.600],
    ["M7", 121.880, 291.600],
    ["M7", 125.480, 291.600],
    ["M7", 129.080, 291.600],
    ["M7", 132.680, 291.600],
    ["M7", 136.280, 291.600],
    ["M7", 139.880, 291.600],
    ["M7", 143.480, 291.600],
    ["M7", 147.080, 291.600],
    ["M7", 150.680, 291.600],
    ["M7", 154.280, 291.600],
    ["M7", 157.880, 291.600],
    ["M7", 161.480, 291.600],
    ["M7", 165.080, 291.600],
    ["M7", 168.680, 291.600],
    ["M7", 172.280, 291.600],
    ["M7", 175.880, 291.600],
    ["M7", 179.480, 291.600],
    ["M7", 183.080, 291.600],
    ["M7", 186.680, 291.600],
    ["M7", 3.080, 334.800],
    ["M7", 6.680, 334.800],
    ["M7", 10.280, 334.800],
    ["M7", 13.880, 334.800],
    ["M7", 17.480, 334.800],
    ["M7", 21.080, 334.800],
    ["M7", 24.680, 334.800],
    ["M7", 28.280, 334.800],
    ["M7", 31.880, 334.800],
    ["M7", 35.480, 334.800],
    ["M7", 39.080, 334.800],
    ["M7", 42.680, 334.800],
    ["M7", 46.280, 334.800],
    ["M7", 49.880, 334.800],
    ["M7", 53.480, 334.800],
    ["M7", 57.080, 334.800],
    ["M7", 60.680, 334.800],
    ["M7", 64.280, 334.800],
    ["M7", 67.880, 334.800],
    ["M7", 71.480, 334.800],
    ["M7", 75.080, 334.800],
    ["M7", 78.680, 334.800],
    ["M7", 82.280, 334.800],
    ["M7", 85.880, 334.800],
    ["M7", 89.480, 334.800],
    ["M7", 93.080, 334.800],
    ["M7", 96.680, 334.800],
    ["M7", 100.280, 334.800],
    ["M7", 103.880, 334.800],
    ["M7", 107.480, 334.800],
    ["M7", 111.080, 334.800],
    ["M7", 114.680, 334.800],
    ["M7", 118.280, 334.800],
    ["M7", 121.880, 334.800],
    ["M7", 125.480, 334.800],
    ["M7", 129.080, 334.800],
    ["M7", 132.680, 334.800],
    ["M7", 136.280, 334.800],
    ["M7", 139.880, 334.800],
    ["M7", 143.480, 334.800],
    ["M7", 147.080, 334.800],
    ["M7", 150.680, 334.800],
    ["M7", 154.280, 334.800],
    ["M7", 157.880, 334.800],
    ["M7", 161.480, 334.800],
    ["M7", 165.080, 334.800],
    ["M7", 168.680, 334.800],
    ["M7", 172.280, 334.800],
    ["M7", 175.880, 334.800],
    ["M7", 179.480, 334.800],
    ["M7", 183.080, 334.800],
    ["M7", 186.680, 334.800]
]
