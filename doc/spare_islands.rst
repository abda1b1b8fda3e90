.. Written by scripts/spare_table.py from the final DEFs (make spare-table).

.. table:: Spare islands of ``mro_part``

   ======  ======================  ======================  =====
   Island  South-west corner (um)  North-east corner (um)  Cells
   ======  ======================  ======================  =====
   i000    9.666, 10.260           12.150, 11.340          16
   i001    29.322, 10.260          31.806, 11.340          16
   i002    48.600, 10.260          51.462, 11.340          16
   i003    68.634, 10.260          71.118, 11.340          16
   i004    88.290, 10.260          90.774, 11.340          16
   i005    11.556, 29.970          14.040, 31.050          16
   i006    22.842, 30.240          40.284, 30.780          16
   i007    48.978, 29.970          51.462, 31.050          16
   i008    60.048, 30.240          77.490, 30.780          16
   i009    86.400, 29.970          88.884, 31.050          16
   i010    11.556, 49.680          14.040, 50.760          16
   i011    22.842, 49.950          40.284, 50.490          16
   i012    48.978, 49.680          51.462, 50.760          16
   i013    60.048, 49.950          77.490, 50.490          16
   i014    86.400, 49.680          88.884, 50.760          16
   i015    11.556, 69.390          14.040, 70.470          16
   i016    22.842, 69.660          40.284, 70.200          16
   i017    48.978, 69.390          51.462, 70.470          16
   i018    60.048, 69.660          77.490, 70.200          16
   i019    86.400, 69.390          88.884, 70.470          16
   i020    11.556, 89.100          14.040, 90.180          16
   i021    22.842, 89.370          40.284, 89.910          16
   i022    48.978, 89.100          51.462, 90.180          16
   i023    60.048, 89.370          77.490, 89.910          16
   i024    86.400, 89.100          88.884, 90.180          16
   ======  ======================  ======================  =====

.. table:: Spare islands of ``kratie_mro``

   ======  ======================  ======================  =====
   Island  South-west corner (um)  North-east corner (um)  Cells
   ======  ======================  ======================  =====
   i000    13.986, 12.420          16.470, 13.500          16
   i001    42.714, 12.420          45.198, 13.500          16
   i002    13.986, 36.720          16.470, 37.800          16
   i003    42.714, 36.720          45.198, 37.800          16
   i004    13.986, 60.750          16.470, 61.830          16
   i005    42.714, 60.750          45.198, 61.830          16
   i006    13.986, 85.050          16.470, 86.130          16
   i007    42.714, 85.050          45.198, 86.130          16
   i008    13.986, 109.350         16.470, 110.430         16
   i009    42.714, 109.350         45.198, 110.430         16
   i010    13.986, 133.650         16.470, 134.730         16
   i011    42.714, 133.650         45.198, 134.730         16
   i012    13.986, 157.950         16.470, 159.030         16
   i013    42.714, 157.950         45.198, 159.030         16
   i014    13.986, 181.980         16.470, 183.060         16
   i015    42.714, 181.980         45.198, 183.060         16
   i016    13.986, 206.280         16.470, 207.360         16
   i017    42.714, 206.280         45.198, 207.360         16
   i018    72.090, 1.350           74.574, 2.430           16
   i019    102.114, 1.350          104.598, 2.430          16
   i020    132.138, 1.350          134.622, 2.430          16
   i021    162.162, 2.430          164.646, 3.510          16
   i022    192.186, 1.350          194.670, 2.430          16
   i023    222.210, 1.350          224.694, 2.430          16
   i024    252.234, 1.350          254.718, 2.430          16
   i025    282.258, 15.930         284.742, 17.010         16
   i026    312.282, 15.930         314.766, 17.010         16
   i027    282.258, 46.980         284.742, 48.060         16
   i028    312.282, 46.980         314.766, 48.060         16
   i029    282.258, 78.300         284.742, 79.380         16
   i030    312.282, 78.300         314.766, 79.380         16
   i031    72.090, 109.350         74.574, 110.430         16
   i032    102.114, 109.350        104.598, 110.430        16
   i033    132.138, 109.350        134.622, 110.430        16
   i034    162.162, 109.350        164.646, 110.430        16
   i035    192.186, 109.350        194.670, 110.430        16
   i036    222.210, 109.350        224.694, 110.430        16
   i037    252.234, 109.350        254.718, 110.430        16
   i038    282.258, 109.350        284.742, 110.430        16
   i039    312.282, 109.350        314.766, 110.430        16
   i040    282.258, 140.400        284.742, 141.480        16
   i041    312.282, 140.400        314.766, 141.480        16
   i042    282.258, 171.720        284.742, 172.800        16
   i043    312.282, 171.720        314.766, 172.800        16
   i044    72.090, 217.350         74.574, 218.430         16
   i045    102.114, 217.350        104.598, 218.430        16
   i046    132.138, 217.350        134.622, 218.430        16
   i047    162.162, 216.270        164.646, 217.350        16
   i048    192.186, 217.350        194.670, 218.430        16
   i049    222.210, 217.350        224.694, 218.430        16
   i050    252.234, 217.350        254.718, 218.430        16
   i051    282.258, 202.770        284.742, 203.850        16
   i052    312.282, 202.770        314.766, 203.850        16
   ======  ======================  ======================  =====
