# Every RVT cell becomes its SLVT twin, which puts the share far over the limit
s/_ASAP7_75t_R /_ASAP7_75t_SL /
