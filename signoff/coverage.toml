# ==============================================================================
# coverage.toml : coverage exclusions of the tone mapper
# ==============================================================================

# ==============================================================================
# Packer
# ==============================================================================

[[coverage.exclude]]
module = "tmap_packer"
text   = ["end else if (issue_descriptor.kind == KIND_PILOT) begin"]
reason = "The walker writes an empty stream mask for every zero tone and the tone plan gives no fourth kind, so a stream whose mask bit is set always belongs to a data tone or a pilot."
