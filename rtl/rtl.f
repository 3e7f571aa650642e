rtl/amo_pkg.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/mem_64x256.sv
rtl/mem_256x64.sv
rtl/mem_256x32.sv
rtl/amo_alu.sv
rtl/amo_config.sv
rtl/amo_conflict.sv
rtl/amo_issue.sv
rtl/amo_ingress.sv
rtl/amo_completion.sv
rtl/amo_proxy.sv
