`verilator_config
tracing_off -scope "monoceros_activity.tb" -levels 1
