# Two input pins and an output pin in the kit's LEF form: the generator scales each gate area by (200 - own) / 200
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
      ANTENNAMAXAREACAR 0.0 LAYER Metal2 ;
  END A_MEN
  PIN A_DOUT[0]
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
  END A_DOUT[0]
END case_sram
