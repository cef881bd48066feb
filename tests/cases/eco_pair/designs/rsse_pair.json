{
  "top": "rsse_pair",
  "files": [
    "rtl/rsse_pkg.sv",
    "rtl/rsse.sv",
    "rtl/rsse_pair.sv"
  ],
  "bench": {
    "top": "rsse_pair_tb",
    "files": [
      "tb/rsse_pair_tb.sv"
    ],
    "data": [
      "tests/cases"
    ]
  },
  "model": "model/rsse_model.c"
}
