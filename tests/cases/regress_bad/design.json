{
  "top": "tb_regress_bad",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "bench": {
    "top": "tb_regress_bad",
    "files": ["tb_regress_bad.sv"],
    "inc": [],
    "plusargs": ["+test=pass", "+test=fail", "+test=late", "+test=error", "+test=silent", "+test=hang", "+test=crash", "+test=other"]
  }
}
