# R flavour whose INVx1 input pin is one shape wider than the L and SL flavours' pin
/^MACRO INVx1_ASAP7_75t_R$/,/^END INVx1_ASAP7_75t_R$/s/RECT 0.018 0.126 0.078 0.144 ;/RECT 0.018 0.126 0.090 0.144 ;/
