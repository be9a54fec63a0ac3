{
  "top": "tally",
  "rtl": [
    "rtl/pdl_clock_gate.sv",
    "rtl/tally.sv"
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  }
}
