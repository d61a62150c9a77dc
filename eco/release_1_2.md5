f7875730b27be11bd8cd1eca267e1b2a  build/cmc_band/orfs/results/ihp-sg13g2/cmc_band/rel12/6_final.odb
c27be25c60edde52604c99f8197ecf52  build/cmc_chip/orfs/results/ihp-sg13g2/cmc_chip/rel12/6_final.odb
e615622bf75b202ec01cfcab73731ce0  build/cmc_chip/rel12/gds/cmc_chip.gds
cd9a9530f120bb42847a621853e8672b  build/cmc_band/rel12/handoff/cmc_band.gds
