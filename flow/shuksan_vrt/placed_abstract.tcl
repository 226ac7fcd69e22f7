read_db $::env(IN_DB)

# A placed partition has wires only on its rails and straps, so every layer
# that it uses is closed over its whole outline, as the routed one will be.
write_abstract_lef -bloat_occupied_layers $::env(OUT)
