{
  "top": "rsse",
  "files": [
    "copy/rtl/rsse_pkg.sv",
    "copy/rtl/rsse.sv"
  ],
  "bench": {
    "top": "rsse_tb",
    "files": [],
    "data": [
      "copy/tests/cases"
    ]
  },
  "model": "copy/model/rsse_model.c"
}
