# Bump feed points of the engine supplies, written by flow/engine/bumps.tcl
[power]
sources.VDD = [
  ["M9", 18.640, 12.500],
  ["M9", 68.640, 12.500],
  ["M9", 118.640, 12.500],
  ["M9", 168.640, 12.500],
  ["M9", 218.640, 12.500],
  ["M9", 268.640, 12.500],
  ["M9", 318.640, 12.500],
  ["M9", 368.640, 12.500],
  ["M9", 418.640, 12.500],
  ["M9", 468.640, 12.500],
  ["M9", 518.640, 12.500],
  ["M9", 18.640, 62.500],
  ["M9", 68.640, 62.500],
  ["M9", 118.640, 62.500],
  ["M9", 168.640, 62.500],
  ["M9", 218.640, 62.500],
  ["M9", 268.640, 62.500],
  ["M9", 318.640, 62.500],
  ["M9", 368.640, 62.500],
  ["M9", 418.640, 62.500],
  ["M9", 468.640, 62.500],
  ["M9", 518.640, 62.500],
  ["M9", 18.640, 112.500],
  ["M9", 68.640, 112.500],
  ["M9", 118.640, 112.500],
  ["M9", 168.640, 112.500],
  ["M9", 218.640, 112.500],
  ["M9", 268.640, 112.500],
  ["M9", 318.640, 112.500],
  ["M9", 368.640, 112.500],
  ["M9", 418.640, 112.500],
  ["M9", 468.640, 112.500],
  ["M9", 518.640, 112.500],
  ["M9", 18.640, 162.500],
  ["M9", 68.640, 162.500],
  ["M9", 118.640, 162.500],
  ["M9", 168.640, 162.500],
  ["M9", 218.640, 162.500],
  ["M9", 268.640, 162.500],
  ["M9", 318.640, 162.500],
  ["M9", 368.640, 162.500],
  ["M9", 418.640, 162.500],
  ["M9", 468.640, 162.500],
  ["M9", 518.640, 162.500],
  ["M9", 18.640, 212.500],
  ["M9", 68.640, 212.500],
  ["M9", 118.640, 212.500],
  ["M9", 168.640, 212.500],
  ["M9", 218.640, 212.500],
  ["M9", 268.640, 212.500],
  ["M9", 318.640, 212.500],
  ["M9", 368.640, 212.500],
  ["M9", 418.640, 212.500],
  ["M9", 468.640, 212.500],
  ["M9", 518.640, 212.500]
]
sources.VSS = [
  ["M9", 40.040, 25.000],
  ["M9", 90.040, 25.000],
  ["M9", 140.040, 25.000],
  ["M9", 190.040, 25.000],
  ["M9", 240.040, 25.000],
  ["M9", 290.040, 25.000],
  ["M9", 340.040, 25.000],
  ["M9", 390.040, 25.000],
  ["M9", 440.040, 25.000],
  ["M9", 490.040, 25.000],
  ["M9", 40.040, 75.000],
  ["M9", 90.040, 75.000],
  ["M9", 140.040, 75.000],
  ["M9", 190.040, 75.000],
  ["M9", 240.040, 75.000],
  ["M9", 290.040, 75.000],
  ["M9", 340.040, 75.000],
  ["M9", 390.040, 75.000],
  ["M9", 440.040, 75.000],
  ["M9", 490.040, 75.000],
  ["M9", 40.040, 125.000],
  ["M9", 90.040, 125.000],
  ["M9", 140.040, 125.000],
  ["M9", 190.040, 125.000],
  ["M9", 240.040, 125.000],
  ["M9", 290.040, 125.000],
  ["M9", 340.040, 125.000],
  ["M9", 390.040, 125.000],
  ["M9", 440.040, 125.000],
  ["M9", 490.040, 125.000],
  ["M9", 40.040, 175.000],
  ["M9", 90.040, 175.000],
  ["M9", 140.040, 175.000],
  ["M9", 190.040, 175.000],
  ["M9", 240.040, 175.000],
  ["M9", 290.040, 175.000],
  ["M9", 340.040, 175.000],
  ["M9", 390.040, 175.000],
  ["M9", 440.040, 175.000],
  ["M9", 490.040, 175.000],
  ["M9", 40.040, 225.000],
  ["M9", 90.040, 225.000],
  ["M9", 140.040, 225.000],
  ["M9", 190.040, 225.000],
  ["M9", 240.040, 225.000],
  ["M9", 290.040, 225.000],
  ["M9", 340.040, 225.000],
  ["M9", 390.040, 225.000],
  ["M9", 440.040, 225.000],
  ["M9", 490.040, 225.000]
]
