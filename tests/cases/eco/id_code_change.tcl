# Version 3, with 18 of bits 31 to 1 flipped against the release code 0x00000001
set_id_code 0x3A6C_F5E3
