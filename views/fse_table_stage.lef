# Generated file, do not edit: written by flow/views.tcl (make views) from the routed layout build/flow/final/fse_table_stage.def (sha256 ce672e9ec5931e9c).
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO fse_table_stage
  FOREIGN fse_table_stage 0 0 ;
  CLASS BLOCK ;
  SIZE 192.888 BY 289.44 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  97.088 289.37 97.12 289.44 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.4 289.356 98.424 289.44 ;
    END
  END core_rst_n
  PIN desc_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 170.304 0.07 170.336 ;
    END
  END desc_data[0]
  PIN desc_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 183.104 0.07 183.136 ;
    END
  END desc_data[10]
  PIN desc_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 184.368 0.084 184.392 ;
    END
  END desc_data[11]
  PIN desc_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 185.664 0.07 185.696 ;
    END
  END desc_data[12]
  PIN desc_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 186.96 0.084 186.984 ;
    END
  END desc_data[13]
  PIN desc_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 188.224 0.07 188.256 ;
    END
  END desc_data[14]
  PIN desc_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 189.504 0.084 189.528 ;
    END
  END desc_data[15]
  PIN desc_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 190.784 0.07 190.816 ;
    END
  END desc_data[16]
  PIN desc_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 192.048 0.084 192.072 ;
    END
  END desc_data[17]
  PIN desc_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 193.344 0.07 193.376 ;
    END
  END desc_data[18]
  PIN desc_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 194.64 0.084 194.664 ;
    END
  END desc_data[19]
  PIN desc_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 171.6 0.084 171.624 ;
    END
  END desc_data[1]
  PIN desc_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 195.904 0.07 195.936 ;
    END
  END desc_data[20]
  PIN desc_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 197.184 0.084 197.208 ;
    END
  END desc_data[21]
  PIN desc_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 198.464 0.07 198.496 ;
    END
  END desc_data[22]
  PIN desc_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 199.728 0.084 199.752 ;
    END
  END desc_data[23]
  PIN desc_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 201.024 0.07 201.056 ;
    END
  END desc_data[24]
  PIN desc_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 202.32 0.084 202.344 ;
    END
  END desc_data[25]
  PIN desc_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 203.584 0.07 203.616 ;
    END
  END desc_data[26]
  PIN desc_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 204.864 0.084 204.888 ;
    END
  END desc_data[27]
  PIN desc_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 206.144 0.07 206.176 ;
    END
  END desc_data[28]
  PIN desc_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 207.408 0.084 207.432 ;
    END
  END desc_data[29]
  PIN desc_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 172.864 0.07 172.896 ;
    END
  END desc_data[2]
  PIN desc_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 208.704 0.07 208.736 ;
    END
  END desc_data[30]
  PIN desc_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 210 0.084 210.024 ;
    END
  END desc_data[31]
  PIN desc_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 211.264 0.07 211.296 ;
    END
  END desc_data[32]
  PIN desc_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 212.544 0.084 212.568 ;
    END
  END desc_data[33]
  PIN desc_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 213.824 0.07 213.856 ;
    END
  END desc_data[34]
  PIN desc_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 215.088 0.084 215.112 ;
    END
  END desc_data[35]
  PIN desc_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 216.384 0.07 216.416 ;
    END
  END desc_data[36]
  PIN desc_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 217.68 0.084 217.704 ;
    END
  END desc_data[37]
  PIN desc_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 218.944 0.07 218.976 ;
    END
  END desc_data[38]
  PIN desc_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 220.224 0.084 220.248 ;
    END
  END desc_data[39]
  PIN desc_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 174.144 0.084 174.168 ;
    END
  END desc_data[3]
  PIN desc_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 221.504 0.07 221.536 ;
    END
  END desc_data[40]
  PIN desc_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 222.768 0.084 222.792 ;
    END
  END desc_data[41]
  PIN desc_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 224.064 0.07 224.096 ;
    END
  END desc_data[42]
  PIN desc_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 225.36 0.084 225.384 ;
    END
  END desc_data[43]
  PIN desc_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 226.624 0.07 226.656 ;
    END
  END desc_data[44]
  PIN desc_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 227.904 0.084 227.928 ;
    END
  END desc_data[45]
  PIN desc_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 229.184 0.07 229.216 ;
    END
  END desc_data[46]
  PIN desc_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 230.448 0.084 230.472 ;
    END
  END desc_data[47]
  PIN desc_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 231.744 0.07 231.776 ;
    END
  END desc_data[48]
  PIN desc_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 233.04 0.084 233.064 ;
    END
  END desc_data[49]
  PIN desc_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 175.424 0.07 175.456 ;
    END
  END desc_data[4]
  PIN desc_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 234.304 0.07 234.336 ;
    END
  END desc_data[50]
  PIN desc_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 235.584 0.084 235.608 ;
    END
  END desc_data[51]
  PIN desc_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 236.864 0.07 236.896 ;
    END
  END desc_data[52]
  PIN desc_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 238.128 0.084 238.152 ;
    END
  END desc_data[53]
  PIN desc_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 239.424 0.07 239.456 ;
    END
  END desc_data[54]
  PIN desc_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 240.72 0.084 240.744 ;
    END
  END desc_data[55]
  PIN desc_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 241.984 0.07 242.016 ;
    END
  END desc_data[56]
  PIN desc_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 243.264 0.084 243.288 ;
    END
  END desc_data[57]
  PIN desc_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 244.544 0.07 244.576 ;
    END
  END desc_data[58]
  PIN desc_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 245.808 0.084 245.832 ;
    END
  END desc_data[59]
  PIN desc_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 176.688 0.084 176.712 ;
    END
  END desc_data[5]
  PIN desc_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 247.104 0.07 247.136 ;
    END
  END desc_data[60]
  PIN desc_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 248.4 0.084 248.424 ;
    END
  END desc_data[61]
  PIN desc_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 249.664 0.07 249.696 ;
    END
  END desc_data[62]
  PIN desc_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 250.944 0.084 250.968 ;
    END
  END desc_data[63]
  PIN desc_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 177.984 0.07 178.016 ;
    END
  END desc_data[6]
  PIN desc_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 179.28 0.084 179.304 ;
    END
  END desc_data[7]
  PIN desc_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 180.544 0.07 180.576 ;
    END
  END desc_data[8]
  PIN desc_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 181.824 0.084 181.848 ;
    END
  END desc_data[9]
  PIN desc_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 252.224 0.07 252.256 ;
    END
  END desc_ready
  PIN desc_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 253.488 0.084 253.512 ;
    END
  END desc_valid
  PIN engine_id[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.76 289.356 95.784 289.44 ;
    END
  END engine_id[0]
  PIN engine_id[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  94.464 289.37 94.496 289.44 ;
    END
  END engine_id[1]
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  91.84 289.37 91.872 289.44 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.576 289.356 90.6 289.44 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.52 289.356 77.544 289.44 ;
    END
  END ring_in_data[10]
  PIN ring_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  76.224 289.37 76.256 289.44 ;
    END
  END ring_in_data[11]
  PIN ring_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.928 289.356 74.952 289.44 ;
    END
  END ring_in_data[12]
  PIN ring_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  73.6 289.37 73.632 289.44 ;
    END
  END ring_in_data[13]
  PIN ring_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.336 289.356 72.36 289.44 ;
    END
  END ring_in_data[14]
  PIN ring_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  71.04 289.37 71.072 289.44 ;
    END
  END ring_in_data[15]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  89.28 289.37 89.312 289.44 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.984 289.356 88.008 289.44 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  86.656 289.37 86.688 289.44 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.344 289.356 85.368 289.44 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  84.032 289.37 84.064 289.44 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.752 289.356 82.776 289.44 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  81.472 289.37 81.504 289.44 ;
    END
  END ring_in_data[7]
  PIN ring_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.16 289.356 80.184 289.44 ;
    END
  END ring_in_data[8]
  PIN ring_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  78.848 289.37 78.88 289.44 ;
    END
  END ring_in_data[9]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.696 289.356 69.72 289.44 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  123.136 289.37 123.168 289.44 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  110.144 289.37 110.176 289.44 ;
    END
  END ring_out_data[10]
  PIN ring_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.816 289.356 108.84 289.44 ;
    END
  END ring_out_data[11]
  PIN ring_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  107.52 289.37 107.552 289.44 ;
    END
  END ring_out_data[12]
  PIN ring_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.224 289.356 106.248 289.44 ;
    END
  END ring_out_data[13]
  PIN ring_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  104.896 289.37 104.928 289.44 ;
    END
  END ring_out_data[14]
  PIN ring_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.584 289.356 103.608 289.44 ;
    END
  END ring_out_data[15]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.824 289.356 121.848 289.44 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  120.512 289.37 120.544 289.44 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.232 289.356 119.256 289.44 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  117.952 289.37 117.984 289.44 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.64 289.356 116.664 289.44 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  115.328 289.37 115.36 289.44 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.048 289.356 114.072 289.44 ;
    END
  END ring_out_data[7]
  PIN ring_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  112.704 289.37 112.736 289.44 ;
    END
  END ring_out_data[8]
  PIN ring_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.408 289.356 111.432 289.44 ;
    END
  END ring_out_data[9]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  102.272 289.37 102.304 289.44 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.168 289.356 93.192 289.44 ;
    END
  END ring_rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  99.712 289.37 99.744 289.44 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.864 289.356 48.888 289.44 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.872 289.356 61.896 289.44 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  63.168 289.37 63.2 289.44 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.512 289.356 64.536 289.44 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  65.792 289.37 65.824 289.44 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.104 289.356 67.128 289.44 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  68.416 289.37 68.448 289.44 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  50.176 289.37 50.208 289.44 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.456 289.356 51.48 289.44 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  52.8 289.37 52.832 289.44 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.096 289.356 54.12 289.44 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  55.36 289.37 55.392 289.44 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.688 289.356 56.712 289.44 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  57.984 289.37 58.016 289.44 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.28 289.356 59.304 289.44 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  60.608 289.37 60.64 289.44 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.464 289.356 124.488 289.44 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.472 289.356 137.496 289.44 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  138.816 289.37 138.848 289.44 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.112 289.356 140.136 289.44 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  141.376 289.37 141.408 289.44 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.704 289.356 142.728 289.44 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  144 289.37 144.032 289.44 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  125.76 289.37 125.792 289.44 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.056 289.356 127.08 289.44 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  128.384 289.37 128.416 289.44 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.648 289.356 129.672 289.44 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  130.944 289.37 130.976 289.44 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.288 289.356 132.312 289.44 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  133.568 289.37 133.6 289.44 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.88 289.356 134.904 289.44 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  136.192 289.37 136.224 289.44 ;
    END
  END scan_out[9]
  PIN seq_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 254.784 0.07 254.816 ;
    END
  END seq_data[0]
  PIN seq_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 267.584 0.07 267.616 ;
    END
  END seq_data[10]
  PIN seq_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 268.848 0.084 268.872 ;
    END
  END seq_data[11]
  PIN seq_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 270.144 0.07 270.176 ;
    END
  END seq_data[12]
  PIN seq_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 271.44 0.084 271.464 ;
    END
  END seq_data[13]
  PIN seq_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 272.704 0.07 272.736 ;
    END
  END seq_data[14]
  PIN seq_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 273.984 0.084 274.008 ;
    END
  END seq_data[15]
  PIN seq_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 275.264 0.07 275.296 ;
    END
  END seq_data[16]
  PIN seq_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 276.528 0.084 276.552 ;
    END
  END seq_data[17]
  PIN seq_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 277.824 0.07 277.856 ;
    END
  END seq_data[18]
  PIN seq_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 279.12 0.084 279.144 ;
    END
  END seq_data[19]
  PIN seq_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 256.08 0.084 256.104 ;
    END
  END seq_data[1]
  PIN seq_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 280.384 0.07 280.416 ;
    END
  END seq_data[20]
  PIN seq_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 281.664 0.084 281.688 ;
    END
  END seq_data[21]
  PIN seq_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 282.944 0.07 282.976 ;
    END
  END seq_data[22]
  PIN seq_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 284.208 0.084 284.232 ;
    END
  END seq_data[23]
  PIN seq_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 257.344 0.07 257.376 ;
    END
  END seq_data[2]
  PIN seq_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 258.624 0.084 258.648 ;
    END
  END seq_data[3]
  PIN seq_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 259.904 0.07 259.936 ;
    END
  END seq_data[4]
  PIN seq_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 261.168 0.084 261.192 ;
    END
  END seq_data[5]
  PIN seq_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 262.464 0.07 262.496 ;
    END
  END seq_data[6]
  PIN seq_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 263.76 0.084 263.784 ;
    END
  END seq_data[7]
  PIN seq_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 265.024 0.07 265.056 ;
    END
  END seq_data[8]
  PIN seq_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 266.304 0.084 266.328 ;
    END
  END seq_data[9]
  PIN seq_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 285.504 0.07 285.536 ;
    END
  END seq_ready
  PIN seq_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 286.8 0.084 286.824 ;
    END
  END seq_valid
  PIN tbl_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.64 0.084 2.664 ;
    END
  END tbl_data[0]
  PIN tbl_data[100]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 130.608 0.084 130.632 ;
    END
  END tbl_data[100]
  PIN tbl_data[101]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 131.904 0.07 131.936 ;
    END
  END tbl_data[101]
  PIN tbl_data[102]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 133.2 0.084 133.224 ;
    END
  END tbl_data[102]
  PIN tbl_data[103]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 134.464 0.07 134.496 ;
    END
  END tbl_data[103]
  PIN tbl_data[104]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 135.744 0.084 135.768 ;
    END
  END tbl_data[104]
  PIN tbl_data[105]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 137.024 0.07 137.056 ;
    END
  END tbl_data[105]
  PIN tbl_data[106]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 138.288 0.084 138.312 ;
    END
  END tbl_data[106]
  PIN tbl_data[107]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 139.584 0.07 139.616 ;
    END
  END tbl_data[107]
  PIN tbl_data[108]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 140.88 0.084 140.904 ;
    END
  END tbl_data[108]
  PIN tbl_data[109]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 142.144 0.07 142.176 ;
    END
  END tbl_data[109]
  PIN tbl_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.408 0.084 15.432 ;
    END
  END tbl_data[10]
  PIN tbl_data[110]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 143.424 0.084 143.448 ;
    END
  END tbl_data[110]
  PIN tbl_data[111]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 144.704 0.07 144.736 ;
    END
  END tbl_data[111]
  PIN tbl_data[112]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 145.968 0.084 145.992 ;
    END
  END tbl_data[112]
  PIN tbl_data[113]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 147.264 0.07 147.296 ;
    END
  END tbl_data[113]
  PIN tbl_data[114]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 148.56 0.084 148.584 ;
    END
  END tbl_data[114]
  PIN tbl_data[115]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 149.824 0.07 149.856 ;
    END
  END tbl_data[115]
  PIN tbl_data[116]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 151.104 0.084 151.128 ;
    END
  END tbl_data[116]
  PIN tbl_data[117]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 152.384 0.07 152.416 ;
    END
  END tbl_data[117]
  PIN tbl_data[118]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 153.648 0.084 153.672 ;
    END
  END tbl_data[118]
  PIN tbl_data[119]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 154.944 0.07 154.976 ;
    END
  END tbl_data[119]
  PIN tbl_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 16.704 0.07 16.736 ;
    END
  END tbl_data[11]
  PIN tbl_data[120]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 156.24 0.084 156.264 ;
    END
  END tbl_data[120]
  PIN tbl_data[121]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 157.504 0.07 157.536 ;
    END
  END tbl_data[121]
  PIN tbl_data[122]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 158.784 0.084 158.808 ;
    END
  END tbl_data[122]
  PIN tbl_data[123]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 160.064 0.07 160.096 ;
    END
  END tbl_data[123]
  PIN tbl_data[124]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 161.328 0.084 161.352 ;
    END
  END tbl_data[124]
  PIN tbl_data[125]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 162.624 0.07 162.656 ;
    END
  END tbl_data[125]
  PIN tbl_data[126]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 163.92 0.084 163.944 ;
    END
  END tbl_data[126]
  PIN tbl_data[127]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 165.184 0.07 165.216 ;
    END
  END tbl_data[127]
  PIN tbl_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18 0.084 18.024 ;
    END
  END tbl_data[12]
  PIN tbl_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 19.264 0.07 19.296 ;
    END
  END tbl_data[13]
  PIN tbl_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.544 0.084 20.568 ;
    END
  END tbl_data[14]
  PIN tbl_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 21.824 0.07 21.856 ;
    END
  END tbl_data[15]
  PIN tbl_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.088 0.084 23.112 ;
    END
  END tbl_data[16]
  PIN tbl_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 24.384 0.07 24.416 ;
    END
  END tbl_data[17]
  PIN tbl_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.68 0.084 25.704 ;
    END
  END tbl_data[18]
  PIN tbl_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 26.944 0.07 26.976 ;
    END
  END tbl_data[19]
  PIN tbl_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 3.904 0.07 3.936 ;
    END
  END tbl_data[1]
  PIN tbl_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.224 0.084 28.248 ;
    END
  END tbl_data[20]
  PIN tbl_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 29.504 0.07 29.536 ;
    END
  END tbl_data[21]
  PIN tbl_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.768 0.084 30.792 ;
    END
  END tbl_data[22]
  PIN tbl_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 32.064 0.07 32.096 ;
    END
  END tbl_data[23]
  PIN tbl_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.36 0.084 33.384 ;
    END
  END tbl_data[24]
  PIN tbl_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 34.624 0.07 34.656 ;
    END
  END tbl_data[25]
  PIN tbl_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.904 0.084 35.928 ;
    END
  END tbl_data[26]
  PIN tbl_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 37.184 0.07 37.216 ;
    END
  END tbl_data[27]
  PIN tbl_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.448 0.084 38.472 ;
    END
  END tbl_data[28]
  PIN tbl_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 39.744 0.07 39.776 ;
    END
  END tbl_data[29]
  PIN tbl_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.184 0.084 5.208 ;
    END
  END tbl_data[2]
  PIN tbl_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.04 0.084 41.064 ;
    END
  END tbl_data[30]
  PIN tbl_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 42.304 0.07 42.336 ;
    END
  END tbl_data[31]
  PIN tbl_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.584 0.084 43.608 ;
    END
  END tbl_data[32]
  PIN tbl_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 44.864 0.07 44.896 ;
    END
  END tbl_data[33]
  PIN tbl_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.128 0.084 46.152 ;
    END
  END tbl_data[34]
  PIN tbl_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 47.424 0.07 47.456 ;
    END
  END tbl_data[35]
  PIN tbl_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.72 0.084 48.744 ;
    END
  END tbl_data[36]
  PIN tbl_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 49.984 0.07 50.016 ;
    END
  END tbl_data[37]
  PIN tbl_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.264 0.084 51.288 ;
    END
  END tbl_data[38]
  PIN tbl_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 52.544 0.07 52.576 ;
    END
  END tbl_data[39]
  PIN tbl_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 6.464 0.07 6.496 ;
    END
  END tbl_data[3]
  PIN tbl_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.808 0.084 53.832 ;
    END
  END tbl_data[40]
  PIN tbl_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 55.104 0.07 55.136 ;
    END
  END tbl_data[41]
  PIN tbl_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.4 0.084 56.424 ;
    END
  END tbl_data[42]
  PIN tbl_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 57.664 0.07 57.696 ;
    END
  END tbl_data[43]
  PIN tbl_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.944 0.084 58.968 ;
    END
  END tbl_data[44]
  PIN tbl_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 60.224 0.07 60.256 ;
    END
  END tbl_data[45]
  PIN tbl_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.488 0.084 61.512 ;
    END
  END tbl_data[46]
  PIN tbl_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 62.784 0.07 62.816 ;
    END
  END tbl_data[47]
  PIN tbl_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.08 0.084 64.104 ;
    END
  END tbl_data[48]
  PIN tbl_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 65.344 0.07 65.376 ;
    END
  END tbl_data[49]
  PIN tbl_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.728 0.084 7.752 ;
    END
  END tbl_data[4]
  PIN tbl_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.624 0.084 66.648 ;
    END
  END tbl_data[50]
  PIN tbl_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 67.904 0.07 67.936 ;
    END
  END tbl_data[51]
  PIN tbl_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.168 0.084 69.192 ;
    END
  END tbl_data[52]
  PIN tbl_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 70.464 0.07 70.496 ;
    END
  END tbl_data[53]
  PIN tbl_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.76 0.084 71.784 ;
    END
  END tbl_data[54]
  PIN tbl_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 73.024 0.07 73.056 ;
    END
  END tbl_data[55]
  PIN tbl_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.304 0.084 74.328 ;
    END
  END tbl_data[56]
  PIN tbl_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 75.584 0.07 75.616 ;
    END
  END tbl_data[57]
  PIN tbl_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.848 0.084 76.872 ;
    END
  END tbl_data[58]
  PIN tbl_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 78.144 0.07 78.176 ;
    END
  END tbl_data[59]
  PIN tbl_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 9.024 0.07 9.056 ;
    END
  END tbl_data[5]
  PIN tbl_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.44 0.084 79.464 ;
    END
  END tbl_data[60]
  PIN tbl_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 80.704 0.07 80.736 ;
    END
  END tbl_data[61]
  PIN tbl_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.984 0.084 82.008 ;
    END
  END tbl_data[62]
  PIN tbl_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 83.264 0.07 83.296 ;
    END
  END tbl_data[63]
  PIN tbl_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.528 0.084 84.552 ;
    END
  END tbl_data[64]
  PIN tbl_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 85.824 0.07 85.856 ;
    END
  END tbl_data[65]
  PIN tbl_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.12 0.084 87.144 ;
    END
  END tbl_data[66]
  PIN tbl_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 88.384 0.07 88.416 ;
    END
  END tbl_data[67]
  PIN tbl_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.664 0.084 89.688 ;
    END
  END tbl_data[68]
  PIN tbl_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 90.944 0.07 90.976 ;
    END
  END tbl_data[69]
  PIN tbl_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.32 0.084 10.344 ;
    END
  END tbl_data[6]
  PIN tbl_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.208 0.084 92.232 ;
    END
  END tbl_data[70]
  PIN tbl_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 93.504 0.07 93.536 ;
    END
  END tbl_data[71]
  PIN tbl_data[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.8 0.084 94.824 ;
    END
  END tbl_data[72]
  PIN tbl_data[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 96.064 0.07 96.096 ;
    END
  END tbl_data[73]
  PIN tbl_data[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.344 0.084 97.368 ;
    END
  END tbl_data[74]
  PIN tbl_data[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 98.624 0.07 98.656 ;
    END
  END tbl_data[75]
  PIN tbl_data[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.888 0.084 99.912 ;
    END
  END tbl_data[76]
  PIN tbl_data[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 101.184 0.07 101.216 ;
    END
  END tbl_data[77]
  PIN tbl_data[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 102.48 0.084 102.504 ;
    END
  END tbl_data[78]
  PIN tbl_data[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 103.744 0.07 103.776 ;
    END
  END tbl_data[79]
  PIN tbl_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 11.584 0.07 11.616 ;
    END
  END tbl_data[7]
  PIN tbl_data[80]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.024 0.084 105.048 ;
    END
  END tbl_data[80]
  PIN tbl_data[81]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 106.304 0.07 106.336 ;
    END
  END tbl_data[81]
  PIN tbl_data[82]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 107.568 0.084 107.592 ;
    END
  END tbl_data[82]
  PIN tbl_data[83]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 108.864 0.07 108.896 ;
    END
  END tbl_data[83]
  PIN tbl_data[84]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.16 0.084 110.184 ;
    END
  END tbl_data[84]
  PIN tbl_data[85]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 111.424 0.07 111.456 ;
    END
  END tbl_data[85]
  PIN tbl_data[86]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.704 0.084 112.728 ;
    END
  END tbl_data[86]
  PIN tbl_data[87]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 113.984 0.07 114.016 ;
    END
  END tbl_data[87]
  PIN tbl_data[88]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 115.248 0.084 115.272 ;
    END
  END tbl_data[88]
  PIN tbl_data[89]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 116.544 0.07 116.576 ;
    END
  END tbl_data[89]
  PIN tbl_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.864 0.084 12.888 ;
    END
  END tbl_data[8]
  PIN tbl_data[90]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 117.84 0.084 117.864 ;
    END
  END tbl_data[90]
  PIN tbl_data[91]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 119.104 0.07 119.136 ;
    END
  END tbl_data[91]
  PIN tbl_data[92]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.384 0.084 120.408 ;
    END
  END tbl_data[92]
  PIN tbl_data[93]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 121.664 0.07 121.696 ;
    END
  END tbl_data[93]
  PIN tbl_data[94]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.928 0.084 122.952 ;
    END
  END tbl_data[94]
  PIN tbl_data[95]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 124.224 0.07 124.256 ;
    END
  END tbl_data[95]
  PIN tbl_data[96]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 125.52 0.084 125.544 ;
    END
  END tbl_data[96]
  PIN tbl_data[97]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 126.784 0.07 126.816 ;
    END
  END tbl_data[97]
  PIN tbl_data[98]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.064 0.084 128.088 ;
    END
  END tbl_data[98]
  PIN tbl_data[99]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 129.344 0.07 129.376 ;
    END
  END tbl_data[99]
  PIN tbl_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 14.144 0.07 14.176 ;
    END
  END tbl_data[9]
  PIN tbl_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 166.464 0.084 166.488 ;
    END
  END tbl_last
  PIN tbl_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 167.744 0.07 167.776 ;
    END
  END tbl_ready
  PIN tbl_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 169.008 0.084 169.032 ;
    END
  END tbl_valid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.992 289.356 101.016 289.44 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  190.3 0 191.9 289.44 ;
        RECT  179.5 0 181.1 289.44 ;
        RECT  168.7 0 170.3 289.44 ;
        RECT  157.9 0 159.5 289.44 ;
        RECT  147.1 0 148.7 289.44 ;
        RECT  136.3 0 137.9 289.44 ;
        RECT  125.5 0 127.1 289.44 ;
        RECT  114.7 0 116.3 289.44 ;
        RECT  103.9 0 105.5 289.44 ;
        RECT  93.1 0 94.7 289.44 ;
        RECT  82.3 0 83.9 289.44 ;
        RECT  71.5 0 73.1 289.44 ;
        RECT  60.7 0 62.3 289.44 ;
        RECT  49.9 0 51.5 289.44 ;
        RECT  39.1 0 40.7 289.44 ;
        RECT  28.3 0 29.9 289.44 ;
        RECT  17.5 0 19.1 289.44 ;
        RECT  6.7 0 8.3 289.44 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  184.9 0 186.5 289.44 ;
        RECT  174.1 0 175.7 289.44 ;
        RECT  163.3 0 164.9 289.44 ;
        RECT  152.5 0 154.1 289.44 ;
        RECT  141.7 0 143.3 289.44 ;
        RECT  130.9 0 132.5 289.44 ;
        RECT  120.1 0 121.7 289.44 ;
        RECT  109.3 0 110.9 289.44 ;
        RECT  98.5 0 100.1 289.44 ;
        RECT  87.7 0 89.3 289.44 ;
        RECT  76.9 0 78.5 289.44 ;
        RECT  66.1 0 67.7 289.44 ;
        RECT  55.3 0 56.9 289.44 ;
        RECT  44.5 0 46.1 289.44 ;
        RECT  33.7 0 35.3 289.44 ;
        RECT  22.9 0 24.5 289.44 ;
        RECT  12.1 0 13.7 289.44 ;
        RECT  1.3 0 2.9 289.44 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 192.888 289.44 ;
    LAYER LVTP ;
     RECT  0 0 192.888 289.44 ;
    LAYER RVTN ;
     RECT  0 0 192.888 289.44 ;
    LAYER RVTP ;
     RECT  0 0 192.888 289.44 ;
    LAYER SLVTN ;
     RECT  0 0 192.888 289.44 ;
    LAYER SLVTP ;
     RECT  0 0 192.888 289.44 ;
    LAYER M1 ;
     RECT  0 0 192.888 289.44 ;
    LAYER M2 ;
     RECT  0 0 192.888 289.44 ;
    LAYER M3 ;
     RECT  0 0 192.888 289.44 ;
    LAYER M4 ;
     RECT  0 0 192.888 289.44 ;
    LAYER M5 ;
     RECT  0 0 192.888 289.44 ;
    LAYER M6 ;
     RECT  0 0 192.888 289.44 ;
    LAYER M7 ;
     RECT  0 0 192.888 289.44 ;
    LAYER M8 ;
     RECT  0 0 192.888 289.44 ;
    LAYER M9 ;
     RECT  0 0 1.3 289.44 ;
     RECT  2.9 0 6.7 289.44 ;
     RECT  8.3 0 12.1 289.44 ;
     RECT  13.7 0 17.5 289.44 ;
     RECT  19.1 0 22.9 289.44 ;
     RECT  24.5 0 28.3 289.44 ;
     RECT  29.9 0 33.7 289.44 ;
     RECT  35.3 0 39.1 289.44 ;
     RECT  40.7 0 44.5 289.44 ;
     RECT  46.1 0 49.9 289.44 ;
     RECT  51.5 0 55.3 289.44 ;
     RECT  56.9 0 60.7 289.44 ;
     RECT  62.3 0 66.1 289.44 ;
     RECT  67.7 0 71.5 289.44 ;
     RECT  73.1 0 76.9 289.44 ;
     RECT  78.5 0 82.3 289.44 ;
     RECT  83.9 0 87.7 289.44 ;
     RECT  89.3 0 93.1 289.44 ;
     RECT  94.7 0 98.5 289.44 ;
     RECT  100.1 0 103.9 289.44 ;
     RECT  105.5 0 109.3 289.44 ;
     RECT  110.9 0 114.7 289.44 ;
     RECT  116.3 0 120.1 289.44 ;
     RECT  121.7 0 125.5 289.44 ;
     RECT  127.1 0 130.9 289.44 ;
     RECT  132.5 0 136.3 289.44 ;
     RECT  137.9 0 141.7 289.44 ;
     RECT  143.3 0 147.1 289.44 ;
     RECT  148.7 0 152.5 289.44 ;
     RECT  154.1 0 157.9 289.44 ;
     RECT  159.5 0 163.3 289.44 ;
     RECT  164.9 0 168.7 289.44 ;
     RECT  170.3 0 174.1 289.44 ;
     RECT  175.7 0 179.5 289.44 ;
     RECT  181.1 0 184.9 289.44 ;
     RECT  186.5 0 190.3 289.44 ;
     RECT  191.9 0 192.888 289.44 ;
  END
END fse_table_stage
END LIBRARY
