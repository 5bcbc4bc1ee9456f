# Bump feed points of the IR drop check, one group a bump, written by
# scripts/bump_sources.py from the top's power grid. Rerun it when the grid or
# the bump plan changes:
#   python3 scripts/bump_sources.py --def build/motueka_tsd/3_pdn.def --settings flow/motueka_tsd/settings.tcl -o signoff/motueka_tsd.bumps.toml
# 7 x 8 VDD and 7 x 7 VSS bumps at a 50 um pitch, 16 um pads
[power.sources]
VDD = [
  ["M9", 5.540, 11.000],
  ["M9", 5.540, 15.000],
  ["M9", 5.540, 19.000],
  ["M9", 5.540, 23.000],
  ["M9", 5.540, 27.000],
  ["M9", 5.540, 61.000],
  ["M9", 5.540, 65.000],
  ["M9", 5.540, 69.000],
  ["M9", 5.540, 73.000],
  ["M9", 5.540, 77.000],
  ["M9", 5.540, 111.000],
  ["M9", 5.540, 115.000],
  ["M9", 5.540, 119.000],
  ["M9", 5.540, 123.000],
  ["M9", 5.540, 127.000],
  ["M9", 5.540, 161.000],
  ["M9", 5.540, 165.000],
  ["M9", 5.540, 169.000],
  ["M9", 5.540, 173.000],
  ["M9", 5.540, 177.000],
  ["M9", 5.540, 211.000],
  ["M9", 5.540, 215.000],
  ["M9", 5.540, 219.000],
  ["M9", 5.540, 223.000],
  ["M9", 5.540, 227.000],
  ["M9", 5.540, 261.000],
  ["M9", 5.540, 265.000],
  ["M9", 5.540, 269.000],
  ["M9", 5.540, 273.000],
  ["M9", 5.540, 277.000],
  ["M9", 5.540, 311.000],
  ["M9", 5.540, 315.000],
  ["M9", 5.540, 319.000],
  ["M9", 5.540, 323.000],
  ["M9", 5.540, 327.000],
  ["M9", 5.540, 361.000],
  ["M9", 5.540, 365.000],
  ["M9", 5.540, 369.000],
  ["M9", 5.540, 373.000],
  ["M9", 5.540, 377.000],
  ["M9", 55.540, 11.000],
  ["M9", 55.540, 15.000],
  ["M9", 55.540, 19.000],
  ["M9", 55.540, 23.000],
  ["M9", 55.540, 27.000],
  ["M9", 55.540, 61.000],
  ["M9", 55.540, 65.000],
  ["M9", 55.540, 69.000],
  ["M9", 55.540, 73.000],
  ["M9", 55.540, 77.000],
  ["M9", 55.540, 111.000],
  ["M9", 55.540, 115.000],
  ["M9", 55.540, 119.000],
  ["M9", 55.540, 123.000],
  ["M9", 55.540, 127.000],
  ["M9", 55.540, 161.000],
  ["M9", 55.540, 165.000],
  ["M9", 55.540, 169.000],
  ["M9", 55.540, 173.000],
  ["M9", 55.540, 177.000],
  ["M9", 55.540, 211.000],
  ["M9", 55.540, 215.000],
  ["M9", 55.540, 219.000],
  ["M9", 55.540, 223.000],
  ["M9", 55.540, 227.000],
  ["M9", 55.540, 261.000],
  ["M9", 55.540, 265.000],
  ["M9", 55.540, 269.000],
  ["M9", 55.540, 273.000],
  ["M9", 55.540, 277.000],
  ["M9", 55.540, 311.000],
  ["M9", 55.540, 315.000],
  ["M9", 55.540, 319.000],
  ["M9", 55.540, 323.000],
  ["M9", 55.540, 327.000],
  ["M9", 55.540, 361.000],
  ["M9", 55.540, 365.000],
  ["M9", 55.540, 369.000],
  ["M9", 55.540, 373.000],
  ["M9", 55.540, 377.000],
  ["M9", 105.540, 11.000],
  ["M9", 105.540, 15.000],
  ["M9", 105.540, 19.000],
  ["M9", 105.540, 23.000],
  ["M9", 105.540, 27.000],
  ["M9", 105.540, 61.000],
  ["M9", 105.540, 65.000],
  ["M9", 105.540, 69.000],
  ["M9", 105.540, 73.000],
  ["M9", 105.540, 77.000],
  ["M9", 105.540, 111.000],
  ["M9", 105.540, 115.000],
  ["M9", 105.540, 119.000],
  ["M9", 105.540, 123.000],
  ["M9", 105.540, 127.000],
  ["M9", 105.540, 161.000],
  ["M9", 105.540, 165.000],
  ["M9", 105.540, 169.000],
  ["M9", 105.540, 173.000],
  ["M9", 105.540, 177.000],
  ["M9", 105.540, 211.000],
  ["M9", 105.540, 215.000],
  ["M9", 105.540, 219.000],
  ["M9", 105.540, 223.000],
  ["M9", 105.540, 227.000],
  ["M9", 105.540, 261.000],
  ["M9", 105.540, 265.000],
  ["M9", 105.540, 269.000],
  ["M9", 105.540, 273.000],
  ["M9", 105.540, 277.000],
  ["M9", 105.540, 311.000],
  ["M9", 105.540, 315.000],
  ["M9", 105.540, 319.000],
  ["M9", 105.540, 323.000],
  ["M9", 105.540, 327.000],
  ["M9", 105.540, 361.000],
  ["M9", 105.540, 365.000],
  ["M9", 105.540, 369.000],
  ["M9", 105.540, 373.000],
  ["M9", 105.540, 377.000],
  ["M9", 155.540, 11.000],
  ["M9", 155.540, 15.000],
  ["M9", 155.540, 19.000],
  ["M9", 155.540, 23.000],
  ["M9", 155.540, 27.000],
  ["M9", 155.540, 61.000],
  ["M9", 155.540, 65.000],
  ["M9", 155.540, 69.000],
  ["M9", 155.540, 73.000],
  ["M9", 155.540, 77.000],
  ["M9", 155.540, 111.000],
  ["M9", 155.540, 115.000],
  ["M9", 155.540, 119.000],
  ["M9", 155.540, 123.000],
  ["M9", 155.540, 127.000],
  ["M9", 155.540, 161.000],
  ["M9", 155.540, 165.000],
  ["M9", 155.540, 169.000],
  ["M9", 155.540, 173.000],
  ["M9", 155.540, 177.000],
  ["M9", 155.540, 211.000],
  ["M9", 155.540, 215.000],
  ["M9", 155.540, 219.000],
  ["M9", 155.540, 223.000],
  ["M9", 155.540, 227.000],
  ["M9", 155.540, 261.000],
  ["M9", 155.540, 265.000],
  ["M9", 155.540, 269.000],
  ["M9", 155.540, 273.000],
  ["M9", 155.540, 277.000],
  ["M9", 155.540, 311.000],
  ["M9", 155.540, 315.000],
  ["M9", 155.540, 319.000],
  ["M9", 155.540, 323.000],
  ["M9", 155.540, 327.000],
  ["M9", 155.540, 361.000],
  ["M9", 155.540, 365.000],
  ["M9", 155.540, 369.000],
  ["M9", 155.540, 373.000],
  ["M9", 155.540, 377.000],
  ["M9", 205.540, 11.000],
  ["M9", 205.540, 15.000],
  ["M9", 205.540, 19.000],
  ["M9", 205.540, 23.000],
  ["M9", 205.540, 27.000],
  ["M9", 205.540, 61.000],
  ["M9", 205.540, 65.000],
  ["M9", 205.540, 69.000],
  ["M9", 205.540, 73.000],
  ["M9", 205.540, 77.000],
  ["M9", 205.540, 111.000],
  ["M9", 205.540, 115.000],
  ["M9", 205.540, 119.000],
  ["M9", 205.540, 123.000],
  ["M9", 205.540, 127.000],
  ["M9", 205.540, 161.000],
  ["M9", 205.540, 165.000],
  ["M9", 205.540, 169.000],
  ["M9", 205.540, 173.000],
  ["M9", 205.540, 177.000],
  ["M9", 205.540, 211.000],
  ["M9", 205.540, 215.000],
  ["M9", 205.540, 219.000],
  ["M9", 205.540, 223.000],
  ["M9", 205.540, 227.000],
  ["M9", 205.540, 261.000],
  ["M9", 205.540, 265.000],
  ["M9", 205.540, 269.000],
  ["M9", 205.540, 273.000],
  ["M9", 205.540, 277.000],
  ["M9", 205.540, 311.000],
  ["M9", 205.540, 315.000],
  ["M9", 205.540, 319.000],
  ["M9", 205.540, 323.000],
  ["M9", 205.540, 327.000],
  ["M9", 205.540, 361.000],
  ["M9", 205.540, 365.000],
  ["M9", 205.540, 369.000],
  ["M9", 205.540, 373.000],
  ["M9", 205.540, 377.000],
  ["M9", 255.540, 11.000],
  ["M9", 255.540, 15.000],
  ["M9", 255.540, 19.000],
  ["M9", 255.540, 23.000],
  ["M9", 255.540, 27.000],
  ["M9", 255.540, 61.000],
  ["M9", 255.540, 65.000],
  ["M9", 255.540, 69.000],
  ["M9", 255.540, 73.000],
  ["M9", 255.540, 77.000],
  ["M9", 255.540, 111.000],
  ["M9", 255.540, 115.000],
  ["M9", 255.540, 119.000],
  ["M9", 255.540, 123.000],
  ["M9", 255.540, 127.000],
  ["M9", 255.540, 161.000],
  ["M9", 255.540, 165.000],
  ["M9", 255.540, 169.000],
  ["M9", 255.540, 173.000],
  ["M9", 255.540, 177.000],
  ["M9", 255.540, 211.000],
  ["M9", 255.540, 215.000],
  ["M9", 255.540, 219.000],
  ["M9", 255.540, 223.000],
  ["M9", 255.540, 227.000],
  ["M9", 255.540, 261.000],
  ["M9", 255.540, 265.000],
  ["M9", 255.540, 269.000],
  ["M9", 255.540, 273.000],
  ["M9", 255.540, 277.000],
  ["M9", 255.540, 311.000],
  ["M9", 255.540, 315.000],
  ["M9", 255.540, 319.000],
  ["M9", 255.540, 323.000],
  ["M9", 255.540, 327.000],
  ["M9", 255.540, 361.000],
  ["M9", 255.540, 365.000],
  ["M9", 255.540, 369.000],
  ["M9", 255.540, 373.000],
  ["M9", 255.540, 377.000],
  ["M9", 305.540, 11.000],
  ["M9", 305.540, 15.000],
  ["M9", 305.540, 19.000],
  ["M9", 305.540, 23.000],
  ["M9", 305.540, 27.000],
  ["M9", 305.540, 61.000],
  ["M9", 305.540, 65.000],
  ["M9", 305.540, 69.000],
  ["M9", 305.540, 73.000],
  ["M9", 305.540, 77.000],
  ["M9", 305.540, 111.000],
  ["M9", 305.540, 115.000],
  ["M9", 305.540, 119.000],
  ["M9", 305.540, 123.000],
  ["M9", 305.540, 127.000],
  ["M9", 305.540, 161.000],
  ["M9", 305.540, 165.000],
  ["M9", 305.540, 169.000],
  ["M9", 305.540, 173.000],
  ["M9", 305.540, 177.000],
  ["M9", 305.540, 211.000],
  ["M9", 305.540, 215.000],
  ["M9", 305.540, 219.000],
  ["M9", 305.540, 223.000],
  ["M9", 305.540, 227.000],
  ["M9", 305.540, 261.000],
  ["M9", 305.540, 265.000],
  ["M9", 305.540, 269.000],
  ["M9", 305.540, 273.000],
  ["M9", 305.540, 277.000],
  ["M9", 305.540, 311.000],
  ["M9", 305.540, 315.000],
  ["M9", 305.540, 319.000],
  ["M9", 305.540, 323.000],
  ["M9", 305.540, 327.000],
  ["M9", 305.540, 361.000],
  ["M9", 305.540, 365.000],
  ["M9", 305.540, 369.000],
  ["M9", 305.540, 373.000],
  ["M9", 305.540, 377.000],
]
VSS = [
  ["M9", 8.140, 36.000],
  ["M9", 8.140, 40.000],
  ["M9", 8.140, 44.000],
  ["M9", 8.140, 48.000],
  ["M9", 8.140, 52.000],
  ["M9", 8.140, 86.000],
  ["M9", 8.140, 90.000],
  ["M9", 8.140, 94.000],
  ["M9", 8.140, 98.000],
  ["M9", 8.140, 102.000],
  ["M9", 8.140, 136.000],
  ["M9", 8.140, 140.000],
  ["M9", 8.140, 144.000],
  ["M9", 8.140, 148.000],
  ["M9", 8.140, 152.000],
  ["M9", 8.140, 186.000],
  ["M9", 8.140, 190.000],
  ["M9", 8.140, 194.000],
  ["M9", 8.140, 198.000],
  ["M9", 8.140, 202.000],
  ["M9", 8.140, 236.000],
  ["M9", 8.140, 240.000],
  ["M9", 8.140, 244.000],
  ["M9", 8.140, 248.000],
  ["M9", 8.140, 252.000],
  ["M9", 8.140, 286.000],
  ["M9", 8.140, 290.000],
  ["M9", 8.140, 294.000],
  ["M9", 8.140, 298.000],
  ["M9", 8.140, 302.000],
  ["M9", 8.140, 336.000],
  ["M9", 8.140, 340.000],
  ["M9", 8.140, 344.000],
  ["M9", 8.140, 348.000],
  ["M9", 8.140, 352.000],
  ["M9", 58.140, 36.000],
  ["M9", 58.140, 40.000],
  ["M9", 58.140, 44.000],
  ["M9", 58.140, 48.000],
  ["M9", 58.140, 52.000],
  ["M9", 58.140, 86.000],
  ["M9", 58.140, 90.000],
  ["M9", 58.140, 94.000],
  ["M9", 58.140, 98.000],
  ["M9", 58.140, 102.000],
  ["M9", 58.140, 136.000],
  ["M9", 58.140, 140.000],
  ["M9", 58.140, 144.000],
  ["M9", 58.140, 148.000],
  ["M9", 58.140, 152.000],
  ["M9", 58.140, 186.000],
  ["M9", 58.140, 190.000],
  ["M9", 58.140, 194.000],
  ["M9", 58.140, 198.000],
  ["M9", 58.140, 202.000],
  ["M9", 58.140, 236.000],
  ["M9", 58.140, 240.000],
  ["M9", 58.140, 244.000],
  ["M9", 58.140, 248.000],
  ["M9", 58.140, 252.000],
  ["M9", 58.140, 286.000],
  ["M9", 58.140, 290.000],
  ["M9", 58.140, 294.000],
  ["M9", 58.140, 298.000],
  ["M9", 58.140, 302.000],
  ["M9", 58.140, 336.000],
  ["M9", 58.140, 340.000],
  ["M9", 58.140, 344.000],
  ["M9", 58.140, 348.000],
  ["M9", 58.140, 352.000],
  ["M9", 108.140, 36.000],
  ["M9", 108.140, 40.000],
  ["M9", 108.140, 44.000],
  ["M9", 108.140, 48.000],
  ["M9", 108.140, 52.000],
  ["M9", 108.140, 86.000],
  ["M9", 108.140, 90.000],
  ["M9", 108.140, 94.000],
  ["M9", 108.140, 98.000],
  ["M9", 108.140, 102.000],
  ["M9", 108.140, 136.000],
  ["M9", 108.140, 140.000],
  ["M9", 108.140, 144.000],
  ["M9", 108.140, 148.000],
  ["M9", 108.140, 152.000],
  ["M9", 108.140, 186.000],
  ["M9", 108.140, 190.000],
  ["M9", 108.140, 194.000],
  ["M9", 108.140, 198.000],
  ["M9", 108.140, 202.000],
  ["M9", 108.140, 236.000],
  ["M9", 108.140, 240.000],
  ["M9", 108.140, 244.000],
  ["M9", 108.140, 248.000],
  ["M9", 108.140, 252.000],
  ["M9", 108.140, 286.000],
  ["M9", 108.140, 290.000],
  ["M9", 108.140, 294.000],
  ["M9", 108.140, 298.000],
  ["M9", 108.140, 302.000],
  ["M9", 108.140, 336.000],
  ["M9", 108.140, 340.000],
  ["M9", 108.140, 344.000],
  ["M9", 108.140, 348.000],
  ["M9", 108.140, 352.000],
  ["M9", 158.140, 36.000],
  ["M9", 158.140, 40.000],
  ["M9", 158.140, 44.000],
  ["M9", 158.140, 48.000],
  ["M9", 158.140, 52.000],
  ["M9", 158.140, 86.000],
  ["M9", 158.140, 90.000],
  ["M9", 158.140, 94.000],
  ["M9", 158.140, 98.000],
  ["M9", 158.140, 102.000],
  ["M9", 158.140, 136.000],
  ["M9", 158.140, 140.000],
  ["M9", 158.140, 144.000],
  ["M9", 158.140, 148.000],
  ["M9", 158.140, 152.000],
  ["M9", 158.140, 186.000],
  ["M9", 158.140, 190.000],
  ["M9", 158.140, 194.000],
  ["M9", 158.140, 198.000],
  ["M9", 158.140, 202.000],
  ["M9", 158.140, 236.000],
  ["M9", 158.140, 240.000],
  ["M9", 158.140, 244.000],
  ["M9", 158.140, 248.000],
  ["M9", 158.140, 252.000],
  ["M9", 158.140, 286.000],
  ["M9", 158.140, 290.000],
  ["M9", 158.140, 294.000],
  ["M9", 158.140, 298.000],
  ["M9", 158.140, 302.000],
  ["M9", 158.140, 336.000],
  ["M9", 158.140, 340.000],
  ["M9", 158.140, 344.000],
  ["M9", 158.140, 348.000],
  ["M9", 158.140, 352.000],
  ["M9", 208.140, 36.000],
  ["M9", 208.140, 40.000],
  ["M9", 208.140, 44.000],
  ["M9", 208.140, 48.000],
  ["M9", 208.140, 52.000],
  ["M9", 208.140, 86.000],
  ["M9", 208.140, 90.000],
  ["M9", 208.140, 94.000],
  ["M9", 208.140, 98.000],
  ["M9", 208.140, 102.000],
  ["M9", 208.140, 136.000],
  ["M9", 208.140, 140.000],
  ["M9", 208.140, 144.000],
  ["M9", 208.140, 148.000],
  ["M9", 208.140, 152.000],
  ["M9", 208.140, 186.000],
  ["M9", 208.140, 190.000],
  ["M9", 208.140, 194.000],
  ["M9", 208.140, 198.000],
  ["M9", 208.140, 202.000],
  ["M9", 208.140, 236.000],
  ["M9", 208.140, 240.000],
  ["M9", 208.140, 244.000],
  ["M9", 208.140, 248.000],
  ["M9", 208.140, 252.000],
  ["M9", 208.140, 286.000],
  ["M9", 208.140, 290.000],
  ["M9", 208.140, 294.000],
  ["M9", 208.140, 298.000],
  ["M9", 208.140, 302.000],
  ["M9", 208.140, 336.000],
  ["M9", 208.140, 340.000],
  ["M9", 208.140, 344.000],
  ["M9", 208.140, 348.000],
  ["M9", 208.140, 352.000],
  ["M9", 258.140, 36.000],
  ["M9", 258.140, 40.000],
  ["M9", 258.140, 44.000],
  ["M9", 258.140, 48.000],
  ["M9", 258.140, 52.000],
  ["M9", 258.140, 86.000],
  ["M9", 258.140, 90.000],
  ["M9", 258.140, 94.000],
  ["M9", 258.140, 98.000],
  ["M9", 258.140, 102.000],
  ["M9", 258.140, 136.000],
  ["M9", 258.140, 140.000],
  ["M9", 258.140, 144.000],
  ["M9", 258.140, 148.000],
  ["M9", 258.140, 152.000],
  ["M9", 258.140, 186.000],
  ["M9", 258.140, 190.000],
  ["M9", 258.140, 194.000],
  ["M9", 258.140, 198.000],
  ["M9", 258.140, 202.000],
  ["M9", 258.140, 236.000],
  ["M9", 258.140, 240.000],
  ["M9", 258.140, 244.000],
  ["M9", 258.140, 248.000],
  ["M9", 258.140, 252.000],
  ["M9", 258.140, 286.000],
  ["M9", 258.140, 290.000],
  ["M9", 258.140, 294.000],
  ["M9", 258.140, 298.000],
  ["M9", 258.140, 302.000],
  ["M9", 258.140, 336.000],
  ["M9", 258.140, 340.000],
  ["M9", 258.140, 344.000],
  ["M9", 258.140, 348.000],
  ["M9", 258.140, 352.000],
  ["M9", 308.140, 36.000],
  ["M9", 308.140, 40.000],
  ["M9", 308.140, 44.000],
  ["M9", 308.140, 48.000],
  ["M9", 308.140, 52.000],
  ["M9", 308.140, 86.000],
  ["M9", 308.140, 90.000],
  ["M9", 308.140, 94.000],
  ["M9", 308.140, 98.000],
  ["M9", 308.140, 102.000],
  ["M9", 308.140, 136.000],
  ["M9", 308.140, 140.000],
  ["M9", 308.140, 144.000],
  ["M9", 308.140, 148.000],
  ["M9", 308.140, 152.000],
  ["M9", 308.140, 186.000],
  ["M9", 308.140, 190.000],
  ["M9", 308.140, 194.000],
  ["M9", 308.140, 198.000],
  ["M9", 308.140, 202.000],
  ["M9", 308.140, 236.000],
  ["M9", 308.140, 240.000],
  ["M9", 308.140, 244.000],
  ["M9", 308.140, 248.000],
  ["M9", 308.140, 252.000],
  ["M9", 308.140, 286.000],
  ["M9", 308.140, 290.000],
  ["M9", 308.140, 294.000],
  ["M9", 308.140, 298.000],
  ["M9", 308.140, 302.000],
  ["M9", 308.140, 336.000],
  ["M9", 308.140, 340.000],
  ["M9", 308.140, 344.000],
  ["M9", 308.140, 348.000],
  ["M9", 308.140, 352.000],
]
