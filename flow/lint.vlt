`verilator_config
// Kit models are read as given
lint_off -file "*/libs.ref/*"
