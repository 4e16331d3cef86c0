`verilator_config

// the kit cell models are read as they are
lint_off -file "*/asap7sc7p5t_*"
