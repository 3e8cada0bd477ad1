{
  "top": "dlt",
  "files": [
    "rtl/dlt_clock_gate.sv",
    "rtl/dlt_sync.sv",
    "rtl/dlt_reset_sync.sv",
    "rtl/dlt_sram_256x64.sv",
    "rtl/dlt_sram_256x128.sv",
    "rtl/dlt_fifo_ram_64x64.sv",
    "rtl/dlt_dfi_command_capture.sv",
    "rtl/dlt_clock_control.sv",
    "rtl/dlt_axi_slave.sv",
    "rtl/dlt_map_control.sv",
    "rtl/dlt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.938, "target_ns": 0.938},
    {"port": "clk_cmp", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_cmp_n", "active": "low", "sync": true}],
  "bench": {"top": "dlt_tb", "files": [], "inc": ["tb"], "data": ["tests/cases/host_maps.hex"], "seconds": 40, "plusargs": []},
  "spec": "doc/specification.rst",
  "model": "model/dlt_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_line", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
