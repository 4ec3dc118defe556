TRST ON;
TRST OFF;
STATE RESET;
SIR 4 TDI (9) TDO (5) MASK (F);
SDR 9 TDI (000) TDO (201) MASK (1FF);
