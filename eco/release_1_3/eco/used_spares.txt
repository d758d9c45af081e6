# =============================================================================
# used_spares.txt : spare cells used by the release 1.3 change
# =============================================================================

# instance               function
spare_r2c2_sdfh_1        CTRL bit 2, clear_on_read_q
spare_r2c2_aoi22_1       next value of clear_on_read_q, write multiplexer
spare_r2c2_nand2_1       next value of clear_on_read_q, reset term
spare_r2c2_inv_1         next value of clear_on_read_q
spare_r2c2_oai22_1       read-back of CTRL bit 2
spare_r2c2_nor2_1        read-back of CTRL bit 2, inverter
spare_r1c2_nand2_1       counter clear, write or clear-on-read
spare_r1c2_oai22_1       counter clear, access at stage 1
spare_r2c1_nand2_1       read-back of ID bit 0
