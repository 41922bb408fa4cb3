# Generated from the floorplan by make power-sources. Do not edit.
[power]
sources.VDD = [
    ["M9", 30.160, 19.000],
    ["M9", 30.160, 23.000],
    ["M9", 30.160, 27.000],
    ["M9", 30.160, 31.000],
    ["M9", 19.360, 19.000],
    ["M9", 19.360, 23.000],
    ["M9", 19.360, 27.000],
    ["M9", 19.360, 31.000],
    ["M9", 30.160, 69.000],
    ["M9", 30.160, 73.000],
    ["M9", 30.160, 77.000],
    ["M9", 30.160, 81.000],
    ["M9", 19.360, 69.000],
    ["M9", 19.360, 73.000],
    ["M9", 19.360, 77.000],
    ["M9", 19.360, 81.000],
    ["M9", 30.160, 119.000],
    ["M9", 30.160, 123.000],
    ["M9", 30.160, 127.000],
    ["M9", 30.160, 131.000],
    ["M9", 19.360, 119.000],
    ["M9", 19.360, 123.000],
    ["M9", 19.360, 127.000],
    ["M9", 19.360, 131.000],
    ["M9", 73.360, 19.000],
    ["M9", 73.360, 23.000],
    ["M9", 73.360, 27.000],
    ["M9", 73.360, 31.000],
    ["M9", 73.360, 69.000],
    ["M9", 73.360, 73.000],
    ["M9", 73.360, 77.000],
    ["M9", 73.360, 81.000],
    ["M9", 73.360, 119.000],
    ["M9", 73.360, 123.000],
    ["M9", 73.360, 127.000],
    ["M9", 73.360, 131.000],
    ["M9", 127.360, 19.000],
    ["M9", 127.360, 23.000],
    ["M9", 127.360, 27.000],
    ["M9", 127.360, 31.000],
    ["M9", 127.360, 69.000],
    ["M9", 127.360, 73.000],
    ["M9", 127.360, 77.000],
    ["M9", 127.360, 81.000],
    ["M9", 127.360, 119.000],
    ["M9", 127.360, 123.000],
    ["M9", 127.360, 127.000],
    ["M9", 127.360, 131.000],
    ["M9", 181.360, 19.000],
    ["M9", 181.360, 23.000],
    ["M9", 181.360, 27.000],
    ["M9", 181.360, 31.000],
    ["M9", 170.560, 19.000],
    ["M9", 170.560, 23.000],
    ["M9", 170.560, 27.000],
    ["M9", 170.560, 31.000],
    ["M9", 181.360, 69.000],
    ["M9", 181.360, 73.000],
    ["M9", 181.360, 77.000],
    ["M9", 181.360, 81.000],
    ["M9", 170.560, 69.000],
    ["M9", 170.560, 73.000],
    ["M9", 170.560, 77.000],
    ["M9", 170.560, 81.000],
    ["M9", 181.360, 119.000],
    ["M9", 181.360, 123.000],
    ["M9", 181.360, 127.000],
    ["M9", 181.360, 131.000],
    ["M9", 170.560, 119.000],
    ["M9", 170.560, 123.000],
    ["M9", 170.560, 127.000],
    ["M9", 170.560, 131.000],
    ["M9", 224.560, 19.000],
    ["M9", 224.560, 23.000],
    ["M9", 224.560, 27.000],
    ["M9", 224.560, 31.000],
    ["M9", 224.560, 69.000],
    ["M9", 224.560, 73.000],
    ["M9", 224.560, 77.000],
    ["M9", 224.560, 81.000],
    ["M9", 224.560, 119.000],
    ["M9", 224.560, 123.000],
    ["M9", 224.560, 127.000],
    ["M9", 224.560, 131.000],
    ["M9", 278.560, 19.000],
    ["M9", 278.560, 23.000],
    ["M9", 278.560, 27.000],
    ["M9", 278.560, 31.000],
    ["M9", 267.760, 19.000],
    ["M9", 267.760, 23.000],
    ["M9", 267.760, 27.000],
    ["M9", 267.760, 31.000],
    ["M9", 278.560, 69.000],
    ["M9", 278.560, 73.000],
    ["M9", 278.560, 77.000],
    ["M9", 278.560, 81.000],
    ["M9", 267.760, 69.000],
    ["M9", 267.760, 73.000],
    ["M9", 267.760, 77.000],
    ["M9", 267.760, 81.000],
    ["M9", 278.560, 119.000],
    ["M9", 278.560, 123.000],
    ["M9", 278.560, 127.000],
    ["M9", 278.560, 131.000],
    ["M9", 267.760, 119.000],
    ["M9", 267.760, 123.000],
    ["M9", 267.760, 127.000],
    ["M9", 267.760, 131.000],
]
sources.VSS = [
    ["M9", 57.160, 44.000],
    ["M9", 57.160, 48.000],
    ["M9", 57.160, 52.000],
    ["M9", 57.160, 56.000],
    ["M9", 46.360, 44.000],
    ["M9", 46.360, 48.000],
    ["M9", 46.360, 52.000],
    ["M9", 46.360, 56.000],
    ["M9", 57.160, 94.000],
    ["M9", 57.160, 98.000],
    ["M9", 57.160, 102.000],
    ["M9", 57.160, 106.000],
    ["M9", 46.360, 94.000],
    ["M9", 46.360, 98.000],
    ["M9", 46.360, 102.000],
    ["M9", 46.360, 106.000],
    ["M9", 57.160, 144.000],
    ["M9", 57.160, 148.000],
    ["M9", 57.160, 152.000],
    ["M9", 46.360, 144.000],
    ["M9", 46.360, 148.000],
    ["M9", 46.360, 152.000],
    ["M9", 100.360, 44.000],
    ["M9", 100.360, 48.000],
    ["M9", 100.360, 52.000],
    ["M9", 100.360, 56.000],
    ["M9", 100.360, 94.000],
    ["M9", 100.360, 98.000],
    ["M9", 100.360, 102.000],
    ["M9", 100.360, 106.000],
    ["M9", 100.360, 144.000],
    ["M9", 100.360, 148.000],
    ["M9", 100.360, 152.000],
    ["M9", 154.360, 44.000],
    ["M9", 154.360, 48.000],
    ["M9", 154.360, 52.000],
    ["M9", 154.360, 56.000],
    ["M9", 143.560, 44.000],
    ["M9", 143.560, 48.000],
    ["M9", 143.560, 52.000],
    ["M9", 143.560, 56.000],
    ["M9", 154.360, 94.000],
    ["M9", 154.360, 98.000],
    ["M9", 154.360, 102.000],
    ["M9", 154.360, 106.000],
    ["M9", 143.560, 94.000],
    ["M9", 143.560, 98.000],
    ["M9", 143.560, 102.000],
    ["M9", 143.560, 106.000],
    ["M9", 154.360, 144.000],
    ["M9", 154.360, 148.000],
    ["M9", 154.360, 152.000],
    ["M9", 143.560, 144.000],
    ["M9", 143.560, 148.000],
    ["M9", 143.560, 152.000],
    ["M9", 197.560, 44.000],
    ["M9", 197.560, 48.000],
    ["M9", 197.560, 52.000],
    ["M9", 197.560, 56.000],
    ["M9", 197.560, 94.000],
    ["M9", 197.560, 98.000],
    ["M9", 197.560, 102.000],
    ["M9", 197.560, 106.000],
    ["M9", 197.560, 144.000],
    ["M9", 197.560, 148.000],
    ["M9", 197.560, 152.000],
    ["M9", 251.560, 44.000],
    ["M9", 251.560, 48.000],
    ["M9", 251.560, 52.000],
    ["M9", 251.560, 56.000],
    ["M9", 251.560, 94.000],
    ["M9", 251.560, 98.000],
    ["M9", 251.560, 102.000],
    ["M9", 251.560, 106.000],
    ["M9", 251.560, 144.000],
    ["M9", 251.560, 148.000],
    ["M9", 251.560, 152.000],
    ["M9", 294.760, 44.000],
    ["M9", 294.760, 48.000],
    ["M9", 294.760, 52.000],
    ["M9", 294.760, 56.000],
    ["M9", 294.760, 94.000],
    ["M9", 294.760, 98.000],
    ["M9", 294.760, 102.000],
    ["M9", 294.760, 106.000],
    ["M9", 294.760, 144.000],
    ["M9", 294.760, 148.000],
    ["M9", 294.760, 152.000],
]
