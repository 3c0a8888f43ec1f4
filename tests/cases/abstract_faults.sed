/^  PIN s_pix_tvalid$/,/^  END s_pix_tvalid$/{/ANTENNA/d}
/^  PIN m_prof_tvalid$/,/^  END m_prof_tvalid$/s/ANTENNADIFFAREA [0-9.]*/ANTENNADIFFAREA 0.1/
/^  PIN core_clk$/,/^  END core_clk$/s/^      LAYER Metal4 ;/      LAYER Metal3 ;/
