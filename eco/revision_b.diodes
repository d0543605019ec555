_01106_ id_bit0
net3777 id_bit1
