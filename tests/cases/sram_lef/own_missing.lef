# A gate area without its own ratio: the generator must fail, not pass the pin unscaled
MACRO case_sram
  PIN A_ADDR[0]
    DIRECTION INPUT ;
    ANTENNAPARTIALMETALAREA 10.0 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2 LAYER Metal2 ;
      ANTENNAMAXAREACAR 50.0 LAYER Metal2 ;
  END A_ADDR[0]
  PIN A_MEN
    DIRECTION INPUT ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1 LAYER Metal2 ;
  END A_MEN
  PIN A_DOUT[0]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
  END A_DOUT[0]
END case_sram
