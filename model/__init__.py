# Spikenard-DEMOD reference model
