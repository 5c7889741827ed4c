VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO monza_ddp
  FOREIGN monza_ddp 0 0 ;
  CLASS BLOCK ;
  SIZE 2313.12 BY 1542.24 ;
  PIN beam_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 774.8 2313.12 775 ;
    END
  END beam_i[0]
  PIN beam_i[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 791.6 2313.12 791.8 ;
    END
  END beam_i[10]
  PIN beam_i[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 793.28 2313.12 793.48 ;
    END
  END beam_i[11]
  PIN beam_i[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 794.96 2313.12 795.16 ;
    END
  END beam_i[12]
  PIN beam_i[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 796.64 2313.12 796.84 ;
    END
  END beam_i[13]
  PIN beam_i[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 798.32 2313.12 798.52 ;
    END
  END beam_i[14]
  PIN beam_i[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 800 2313.12 800.2 ;
    END
  END beam_i[15]
  PIN beam_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 776.48 2313.12 776.68 ;
    END
  END beam_i[1]
  PIN beam_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 778.16 2313.12 778.36 ;
    END
  END beam_i[2]
  PIN beam_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 779.84 2313.12 780.04 ;
    END
  END beam_i[3]
  PIN beam_i[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 781.52 2313.12 781.72 ;
    END
  END beam_i[4]
  PIN beam_i[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 783.2 2313.12 783.4 ;
    END
  END beam_i[5]
  PIN beam_i[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 784.88 2313.12 785.08 ;
    END
  END beam_i[6]
  PIN beam_i[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 786.56 2313.12 786.76 ;
    END
  END beam_i[7]
  PIN beam_i[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 788.24 2313.12 788.44 ;
    END
  END beam_i[8]
  PIN beam_i[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 789.92 2313.12 790.12 ;
    END
  END beam_i[9]
  PIN beam_index[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 801.68 2313.12 801.88 ;
    END
  END beam_index[0]
  PIN beam_index[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 803.36 2313.12 803.56 ;
    END
  END beam_index[1]
  PIN beam_index[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 805.04 2313.12 805.24 ;
    END
  END beam_index[2]
  PIN beam_index[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 806.72 2313.12 806.92 ;
    END
  END beam_index[3]
  PIN beam_index[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 808.4 2313.12 808.6 ;
    END
  END beam_index[4]
  PIN beam_index[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 810.08 2313.12 810.28 ;
    END
  END beam_index[5]
  PIN beam_meta_column[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 811.76 2313.12 811.96 ;
    END
  END beam_meta_column[0]
  PIN beam_meta_column[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 813.44 2313.12 813.64 ;
    END
  END beam_meta_column[1]
  PIN beam_meta_column[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 815.12 2313.12 815.32 ;
    END
  END beam_meta_column[2]
  PIN beam_meta_column[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 816.8 2313.12 817 ;
    END
  END beam_meta_column[3]
  PIN beam_meta_column[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 818.48 2313.12 818.68 ;
    END
  END beam_meta_column[4]
  PIN beam_meta_column[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 820.16 2313.12 820.36 ;
    END
  END beam_meta_column[5]
  PIN beam_meta_column[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 821.84 2313.12 822.04 ;
    END
  END beam_meta_column[6]
  PIN beam_meta_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 823.52 2313.12 823.72 ;
    END
  END beam_meta_first
  PIN beam_meta_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 825.2 2313.12 825.4 ;
    END
  END beam_meta_last
  PIN beam_meta_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 826.88 2313.12 827.08 ;
    END
  END beam_meta_valid
  PIN beam_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 828.56 2313.12 828.76 ;
    END
  END beam_q[0]
  PIN beam_q[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 845.36 2313.12 845.56 ;
    END
  END beam_q[10]
  PIN beam_q[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 847.04 2313.12 847.24 ;
    END
  END beam_q[11]
  PIN beam_q[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 848.72 2313.12 848.92 ;
    END
  END beam_q[12]
  PIN beam_q[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 850.4 2313.12 850.6 ;
    END
  END beam_q[13]
  PIN beam_q[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 852.08 2313.12 852.28 ;
    END
  END beam_q[14]
  PIN beam_q[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 853.76 2313.12 853.96 ;
    END
  END beam_q[15]
  PIN beam_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 830.24 2313.12 830.44 ;
    END
  END beam_q[1]
  PIN beam_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 831.92 2313.12 832.12 ;
    END
  END beam_q[2]
  PIN beam_q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 833.6 2313.12 833.8 ;
    END
  END beam_q[3]
  PIN beam_q[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 835.28 2313.12 835.48 ;
    END
  END beam_q[4]
  PIN beam_q[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 836.96 2313.12 837.16 ;
    END
  END beam_q[5]
  PIN beam_q[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 838.64 2313.12 838.84 ;
    END
  END beam_q[6]
  PIN beam_q[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 840.32 2313.12 840.52 ;
    END
  END beam_q[7]
  PIN beam_q[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 842 2313.12 842.2 ;
    END
  END beam_q[8]
  PIN beam_q[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 843.68 2313.12 843.88 ;
    END
  END beam_q[9]
  PIN beam_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2312.4 855.44 2313.12 855.64 ;
    END
  END beam_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1758.14 0 1758.34 0.72 ;
    END
  END clk
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1781.18 0 1781.38 0.72 ;
    END
  END ring_clk
  PIN ring_in_ack
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1785.02 0 1785.22 0.72 ;
    END
  END ring_in_ack
  PIN ring_in_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1786.94 0 1787.14 0.72 ;
    END
  END ring_in_addr[0]
  PIN ring_in_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1788.86 0 1789.06 0.72 ;
    END
  END ring_in_addr[1]
  PIN ring_in_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1790.78 0 1790.98 0.72 ;
    END
  END ring_in_addr[2]
  PIN ring_in_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1792.7 0 1792.9 0.72 ;
    END
  END ring_in_addr[3]
  PIN ring_in_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1794.62 0 1794.82 0.72 ;
    END
  END ring_in_addr[4]
  PIN ring_in_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1796.54 0 1796.74 0.72 ;
    END
  END ring_in_addr[5]
  PIN ring_in_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1798.46 0 1798.66 0.72 ;
    END
  END ring_in_addr[6]
  PIN ring_in_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1800.38 0 1800.58 0.72 ;
    END
  END ring_in_addr[7]
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1802.3 0 1802.5 0.72 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1821.5 0 1821.7 0.72 ;
    END
  END ring_in_data[10]
  PIN ring_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1823.42 0 1823.62 0.72 ;
    END
  END ring_in_data[11]
  PIN ring_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1825.34 0 1825.54 0.72 ;
    END
  END ring_in_data[12]
  PIN ring_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1827.26 0 1827.46 0.72 ;
    END
  END ring_in_data[13]
  PIN ring_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1829.18 0 1829.38 0.72 ;
    END
  END ring_in_data[14]
  PIN ring_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1831.1 0 1831.3 0.72 ;
    END
  END ring_in_data[15]
  PIN ring_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1833.02 0 1833.22 0.72 ;
    END
  END ring_in_data[16]
  PIN ring_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1834.94 0 1835.14 0.72 ;
    END
  END ring_in_data[17]
  PIN ring_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1836.86 0 1837.06 0.72 ;
    END
  END ring_in_data[18]
  PIN ring_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1838.78 0 1838.98 0.72 ;
    END
  END ring_in_data[19]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1804.22 0 1804.42 0.72 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1840.7 0 1840.9 0.72 ;
    END
  END ring_in_data[20]
  PIN ring_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1842.62 0 1842.82 0.72 ;
    END
  END ring_in_data[21]
  PIN ring_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1844.54 0 1844.74 0.72 ;
    END
  END ring_in_data[22]
  PIN ring_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1846.46 0 1846.66 0.72 ;
    END
  END ring_in_data[23]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1806.14 0 1806.34 0.72 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1808.06 0 1808.26 0.72 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1809.98 0 1810.18 0.72 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1811.9 0 1812.1 0.72 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1813.82 0 1814.02 0.72 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1815.74 0 1815.94 0.72 ;
    END
  END ring_in_data[7]
  PIN ring_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1817.66 0 1817.86 0.72 ;
    END
  END ring_in_data[8]
  PIN ring_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1819.58 0 1819.78 0.72 ;
    END
  END ring_in_data[9]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1848.38 0 1848.58 0.72 ;
    END
  END ring_in_valid
  PIN ring_in_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1850.3 0 1850.5 0.72 ;
    END
  END ring_in_write
  PIN ring_out_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1852.22 0 1852.42 0.72 ;
    END
  END ring_out_ack
  PIN ring_out_addr[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1854.14 0 1854.34 0.72 ;
    END
  END ring_out_addr[0]
  PIN ring_out_addr[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1856.06 0 1856.26 0.72 ;
    END
  END ring_out_addr[1]
  PIN ring_out_addr[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1857.98 0 1858.18 0.72 ;
    END
  END ring_out_addr[2]
  PIN ring_out_addr[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1859.9 0 1860.1 0.72 ;
    END
  END ring_out_addr[3]
  PIN ring_out_addr[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1861.82 0 1862.02 0.72 ;
    END
  END ring_out_addr[4]
  PIN ring_out_addr[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1863.74 0 1863.94 0.72 ;
    END
  END ring_out_addr[5]
  PIN ring_out_addr[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1865.66 0 1865.86 0.72 ;
    END
  END ring_out_addr[6]
  PIN ring_out_addr[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1867.58 0 1867.78 0.72 ;
    END
  END ring_out_addr[7]
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1869.5 0 1869.7 0.72 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1888.7 0 1888.9 0.72 ;
    END
  END ring_out_data[10]
  PIN ring_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1890.62 0 1890.82 0.72 ;
    END
  END ring_out_data[11]
  PIN ring_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1892.54 0 1892.74 0.72 ;
    END
  END ring_out_data[12]
  PIN ring_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1894.46 0 1894.66 0.72 ;
    END
  END ring_out_data[13]
  PIN ring_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1896.38 0 1896.58 0.72 ;
    END
  END ring_out_data[14]
  PIN ring_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1898.3 0 1898.5 0.72 ;
    END
  END ring_out_data[15]
  PIN ring_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1900.22 0 1900.42 0.72 ;
    END
  END ring_out_data[16]
  PIN ring_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1902.14 0 1902.34 0.72 ;
    END
  END ring_out_data[17]
  PIN ring_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1904.06 0 1904.26 0.72 ;
    END
  END ring_out_data[18]
  PIN ring_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1905.98 0 1906.18 0.72 ;
    END
  END ring_out_data[19]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1871.42 0 1871.62 0.72 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1907.9 0 1908.1 0.72 ;
    END
  END ring_out_data[20]
  PIN ring_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1909.82 0 1910.02 0.72 ;
    END
  END ring_out_data[21]
  PIN ring_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1911.74 0 1911.94 0.72 ;
    END
  END ring_out_data[22]
  PIN ring_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1913.66 0 1913.86 0.72 ;
    END
  END ring_out_data[23]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1873.34 0 1873.54 0.72 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1875.26 0 1875.46 0.72 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1877.18 0 1877.38 0.72 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1879.1 0 1879.3 0.72 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1881.02 0 1881.22 0.72 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1882.94 0 1883.14 0.72 ;
    END
  END ring_out_data[7]
  PIN ring_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1884.86 0 1885.06 0.72 ;
    END
  END ring_out_data[8]
  PIN ring_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1886.78 0 1886.98 0.72 ;
    END
  END ring_out_data[9]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1915.58 0 1915.78 0.72 ;
    END
  END ring_out_valid
  PIN ring_out_write
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1917.5 0 1917.7 0.72 ;
    END
  END ring_out_write
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1783.1 0 1783.3 0.72 ;
    END
  END ring_rst_n
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1760.06 0 1760.26 0.72 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1761.98 0 1762.18 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1765.82 0 1766.02 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1767.74 0 1767.94 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1769.66 0 1769.86 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1771.58 0 1771.78 0.72 ;
    END
  END scan_in[3]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1763.9 0 1764.1 0.72 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1773.5 0 1773.7 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1775.42 0 1775.62 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1777.34 0 1777.54 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1779.26 0 1779.46 0.72 ;
    END
  END scan_out[3]
  PIN smp_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 732.8 0.72 733 ;
    END
  END smp_first
  PIN smp_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 734.48 0.72 734.68 ;
    END
  END smp_i[0]
  PIN smp_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 751.28 0.72 751.48 ;
    END
  END smp_i[10]
  PIN smp_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 752.96 0.72 753.16 ;
    END
  END smp_i[11]
  PIN smp_i[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 754.64 0.72 754.84 ;
    END
  END smp_i[12]
  PIN smp_i[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 756.32 0.72 756.52 ;
    END
  END smp_i[13]
  PIN smp_i[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 758 0.72 758.2 ;
    END
  END smp_i[14]
  PIN smp_i[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 759.68 0.72 759.88 ;
    END
  END smp_i[15]
  PIN smp_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 736.16 0.72 736.36 ;
    END
  END smp_i[1]
  PIN smp_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 737.84 0.72 738.04 ;
    END
  END smp_i[2]
  PIN smp_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 739.52 0.72 739.72 ;
    END
  END smp_i[3]
  PIN smp_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 741.2 0.72 741.4 ;
    END
  END smp_i[4]
  PIN smp_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 742.88 0.72 743.08 ;
    END
  END smp_i[5]
  PIN smp_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 744.56 0.72 744.76 ;
    END
  END smp_i[6]
  PIN smp_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 746.24 0.72 746.44 ;
    END
  END smp_i[7]
  PIN smp_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 747.92 0.72 748.12 ;
    END
  END smp_i[8]
  PIN smp_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 749.6 0.72 749.8 ;
    END
  END smp_i[9]
  PIN smp_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 761.36 0.72 761.56 ;
    END
  END smp_q[0]
  PIN smp_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 778.16 0.72 778.36 ;
    END
  END smp_q[10]
  PIN smp_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 779.84 0.72 780.04 ;
    END
  END smp_q[11]
  PIN smp_q[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 781.52 0.72 781.72 ;
    END
  END smp_q[12]
  PIN smp_q[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 783.2 0.72 783.4 ;
    END
  END smp_q[13]
  PIN smp_q[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 784.88 0.72 785.08 ;
    END
  END smp_q[14]
  PIN smp_q[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 786.56 0.72 786.76 ;
    END
  END smp_q[15]
  PIN smp_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 763.04 0.72 763.24 ;
    END
  END smp_q[1]
  PIN smp_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 764.72 0.72 764.92 ;
    END
  END smp_q[2]
  PIN smp_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 766.4 0.72 766.6 ;
    END
  END smp_q[3]
  PIN smp_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 768.08 0.72 768.28 ;
    END
  END smp_q[4]
  PIN smp_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 769.76 0.72 769.96 ;
    END
  END smp_q[5]
  PIN smp_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 771.44 0.72 771.64 ;
    END
  END smp_q[6]
  PIN smp_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 773.12 0.72 773.32 ;
    END
  END smp_q[7]
  PIN smp_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 774.8 0.72 775 ;
    END
  END smp_q[8]
  PIN smp_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 776.48 0.72 776.68 ;
    END
  END smp_q[9]
  PIN smp_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 788.24 0.72 788.44 ;
    END
  END smp_ready
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 789.92 0.72 790.12 ;
    END
  END smp_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2290.58 10.71 2292.78 1531.53 ;
        RECT  2214.98 10.71 2217.18 1531.53 ;
        RECT  2139.38 10.71 2141.58 1531.53 ;
        RECT  2063.78 10.71 2065.98 1531.53 ;
        RECT  1988.18 10.71 1990.38 1531.53 ;
        RECT  1912.58 10.71 1914.78 1531.53 ;
        RECT  1836.98 10.71 1839.18 1531.53 ;
        RECT  1761.38 10.71 1763.58 1531.53 ;
        RECT  1685.78 11.12 1687.98 1531.12 ;
        RECT  1610.18 11.12 1612.38 1531.12 ;
        RECT  1534.58 11.12 1536.78 1531.12 ;
        RECT  1458.98 11.12 1461.18 1531.12 ;
        RECT  1383.38 11.12 1385.58 1531.12 ;
        RECT  1307.78 11.12 1309.98 1531.12 ;
        RECT  1232.18 11.12 1234.38 1531.12 ;
        RECT  1156.58 11.12 1158.78 1531.12 ;
        RECT  1080.98 11.12 1083.18 1531.12 ;
        RECT  1005.38 11.12 1007.58 1531.12 ;
        RECT  929.78 11.12 931.98 1531.12 ;
        RECT  854.18 11.12 856.38 1531.12 ;
        RECT  778.58 11.12 780.78 1531.12 ;
        RECT  702.98 11.12 705.18 1531.12 ;
        RECT  627.38 11.12 629.58 1531.12 ;
        RECT  551.78 11.12 553.98 1531.12 ;
        RECT  476.18 11.12 478.38 1531.12 ;
        RECT  400.58 11.12 402.78 1531.12 ;
        RECT  324.98 11.12 327.18 1531.12 ;
        RECT  249.38 11.12 251.58 1531.12 ;
        RECT  173.78 11.12 175.98 1531.12 ;
        RECT  98.18 11.12 100.38 1531.12 ;
        RECT  22.58 11.12 24.78 1531.12 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2252.78 11.12 2254.98 1531.12 ;
        RECT  2177.18 11.12 2179.38 1531.12 ;
        RECT  2101.58 11.12 2103.78 1531.12 ;
        RECT  2025.98 11.12 2028.18 1531.12 ;
        RECT  1950.38 11.12 1952.58 1531.12 ;
        RECT  1874.78 11.12 1876.98 1531.12 ;
        RECT  1799.18 11.12 1801.38 1531.12 ;
        RECT  1723.58 11.12 1725.78 1531.12 ;
        RECT  1647.98 11.12 1650.18 1531.12 ;
        RECT  1572.38 11.12 1574.58 1531.12 ;
        RECT  1496.78 11.12 1498.98 1531.12 ;
        RECT  1421.18 11.12 1423.38 1531.12 ;
        RECT  1345.58 11.12 1347.78 1531.12 ;
        RECT  1269.98 11.12 1272.18 1531.12 ;
        RECT  1194.38 11.12 1196.58 1531.12 ;
        RECT  1118.78 11.12 1120.98 1531.12 ;
        RECT  1043.18 11.12 1045.38 1531.12 ;
        RECT  967.58 11.12 969.78 1531.12 ;
        RECT  891.98 11.12 894.18 1531.12 ;
        RECT  816.38 11.12 818.58 1531.12 ;
        RECT  740.78 11.12 742.98 1531.12 ;
        RECT  665.18 11.12 667.38 1531.12 ;
        RECT  589.58 11.12 591.78 1531.12 ;
        RECT  513.98 11.12 516.18 1531.12 ;
        RECT  438.38 11.12 440.58 1531.12 ;
        RECT  362.78 11.12 364.98 1531.12 ;
        RECT  287.18 11.12 289.38 1531.12 ;
        RECT  211.58 11.12 213.78 1531.12 ;
        RECT  135.98 11.12 138.18 1531.12 ;
        RECT  60.38 11.12 62.58 1531.12 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2313.12 1531.53 ;
    LAYER Metal2 ;
     RECT  0 0 2313.12 1531.53 ;
    LAYER Metal3 ;
     RECT  0 0 2313.12 1531.53 ;
    LAYER Metal4 ;
     RECT  0 0 2313.12 1531.53 ;
    LAYER Metal5 ;
     RECT  0 0 2313.12 1531.53 ;
    LAYER TopMetal1 ;
     RECT  0 0 2313.12 1531.53 ;
  END
END monza_ddp
END LIBRARY
