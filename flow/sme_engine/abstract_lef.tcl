# sme_engine abstract for the chip

read_db $::env(ENGINE_DATABASE)
write_abstract_lef -bloat_occupied_layers build/sme_engine/sme_engine.lef.tmp
file rename -force build/sme_engine/sme_engine.lef.tmp build/sme_engine/sme_engine.lef
