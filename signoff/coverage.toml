# ==============================================================================
# coverage.toml : coverage exclusions of the tone mapper
# ==============================================================================
