# Connection changes that the release database must refuse
# The first pin is not on the net that it names, and the second instance does not exist.
connect spare_75_nor2_2 A u_regs._1430_ from spare_74_low
connect spare_9999_nor2_2 A u_regs._1430_ from spare_9999_low
