c0e69168c0e461a194befbded7ec8859  build/cmc_band/orfs/results/ihp-sg13g2/cmc_band/base/6_final.odb
53acce66303e96a39a3a78692c78ef23  build/cmc_band/handoff/cmc_band.gds
5fe69c2e25e9493e7a435bbdaa49f7e4  build/cmc_chip/orfs/results/ihp-sg13g2/cmc_chip/base/6_final.odb
f77ec36e42b88849b4dc78eac145b18b  build/cmc_chip/gds/cmc_chip.gds
