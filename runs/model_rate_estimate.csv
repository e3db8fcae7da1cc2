stream,mapping,contexts,pool,handback_gap,queries,visits,walks,cycles_per_result,steady,new_walker,resume_walker,pool_mean,pool_max,pool_full,slots_per_visit,drops_per_visit,tile_visits_min,tile_visits_max,port_busy_min,port_busy_max,live_contexts_mean,window_balance,latency
sustained,xor,6,12,6,2766,2.06,3.06,4.69,4.80,0.21,0.44,11.7,12,0.74,4.08,0.96,0.164,0.326,0.15,0.30,1.8,2.68,122
sustained,xor,6,16,6,2766,2.06,3.06,4.56,4.66,0.22,0.45,15.7,16,0.73,4.08,0.96,0.164,0.326,0.15,0.31,1.8,2.68,138
sustained,xor,6,20,6,2766,2.06,3.06,4.50,4.59,0.22,0.46,19.6,20,0.72,4.08,0.96,0.164,0.326,0.15,0.32,1.8,2.68,155
sustained,xor,6,24,6,2766,2.06,3.06,4.46,4.54,0.22,0.46,23.6,24,0.71,4.08,0.96,0.164,0.326,0.15,0.32,1.8,2.68,171
sustained,xor,6,32,6,2766,2.06,3.06,4.39,4.45,0.23,0.47,31.5,32,0.71,4.08,0.96,0.164,0.326,0.16,0.32,1.9,2.68,205
sustained,xor,6,48,6,2766,2.06,3.06,4.32,4.36,0.23,0.48,47.2,48,0.70,4.08,0.96,0.164,0.326,0.16,0.33,1.9,2.68,272
sustained,xor,8,12,6,2766,2.06,3.06,4.50,4.57,0.22,0.46,11.7,12,0.73,4.08,0.96,0.164,0.326,0.15,0.32,2.2,2.68,130
sustained,xor,8,16,6,2766,2.06,3.06,4.42,4.48,0.23,0.47,15.7,16,0.72,4.08,0.96,0.164,0.326,0.16,0.32,2.2,2.68,148
sustained,xor,8,20,6,2766,2.06,3.06,4.37,4.43,0.23,0.47,19.6,20,0.71,4.08,0.96,0.164,0.326,0.16,0.33,2.3,2.68,164
sustained,xor,8,24,6,2766,2.06,3.06,4.35,4.40,0.23,0.47,23.6,24,0.71,4.08,0.96,0.164,0.326,0.16,0.33,2.3,2.68,182
sustained,xor,8,32,6,2766,2.06,3.06,4.28,4.31,0.23,0.48,31.5,32,0.70,4.08,0.96,0.164,0.326,0.16,0.33,2.3,2.68,215
sustained,xor,8,48,6,2766,2.06,3.06,4.19,4.20,0.24,0.49,47.1,48,0.68,4.08,0.96,0.164,0.326,0.16,0.34,2.4,2.68,279
sustained,xor,10,12,6,2766,2.06,3.06,4.48,4.55,0.22,0.46,11.7,12,0.73,4.08,0.96,0.164,0.326,0.15,0.32,2.6,2.68,143
sustained,xor,10,16,6,2766,2.06,3.06,4.41,4.46,0.23,0.47,15.7,16,0.71,4.08,0.96,0.164,0.326,0.16,0.32,2.6,2.68,159
sustained,xor,10,20,6,2766,2.06,3.06,4.36,4.42,0.23,0.47,19.6,20,0.71,4.08,0.96,0.164,0.326,0.16,0.33,2.7,2.68,177
sustained,xor,10,24,6,2766,2.06,3.06,4.34,4.39,0.23,0.48,23.6,24,0.71,4.08,0.96,0.164,0.326,0.16,0.33,2.7,2.68,195
sustained,xor,10,32,6,2766,2.06,3.06,4.28,4.31,0.23,0.48,31.4,32,0.69,4.08,0.96,0.164,0.326,0.16,0.33,2.7,2.68,228
sustained,xor,10,48,6,2766,2.06,3.06,4.19,4.20,0.24,0.49,47.1,48,0.68,4.08,0.96,0.164,0.326,0.16,0.34,2.8,2.68,292
sustained,modulo,6,24,6,2766,2.06,3.06,4.32,4.36,0.23,0.48,23.6,24,0.70,4.08,0.96,0.211,0.279,0.21,0.29,1.9,2.53,168
sustained,modulo,8,24,6,2766,2.06,3.06,4.21,4.22,0.24,0.49,23.6,24,0.70,4.08,0.96,0.211,0.279,0.21,0.30,2.3,2.53,178
sustained,modulo,10,24,6,2766,2.06,3.06,4.21,4.22,0.24,0.49,23.5,24,0.70,4.08,0.96,0.211,0.279,0.21,0.30,2.7,2.53,188
sustained,rotated,6,24,6,2766,2.06,3.06,4.55,4.65,0.22,0.45,23.6,24,0.72,4.08,0.96,0.126,0.446,0.14,0.40,1.8,2.79,174
sustained,rotated,8,24,6,2766,2.06,3.06,4.36,4.42,0.23,0.47,23.6,24,0.71,4.08,0.96,0.126,0.446,0.15,0.42,2.3,2.79,183
sustained,rotated,10,24,6,2766,2.06,3.06,4.36,4.42,0.23,0.47,23.5,24,0.70,4.08,0.96,0.126,0.446,0.15,0.42,2.7,2.79,196
raster,xor,6,24,6,2048,4.31,5.31,9.40,9.97,0.11,0.46,23.7,24,0.87,4.34,0.91,0.284,0.838,0.13,0.41,1.9,2.89,378
raster,xor,8,24,6,2048,4.31,5.31,8.85,9.45,0.11,0.49,23.7,24,0.86,4.34,0.91,0.284,0.838,0.14,0.43,2.5,2.89,394
raster,xor,10,24,6,2048,4.31,5.31,8.83,9.42,0.11,0.49,23.7,24,0.86,4.34,0.91,0.284,0.838,0.14,0.43,3.0,2.89,425
raster,modulo,6,24,6,2048,4.31,5.31,7.84,8.08,0.13,0.55,23.6,24,0.84,4.34,0.91,0.420,0.609,0.22,0.34,2.3,2.49,334
raster,modulo,8,24,6,2048,4.31,5.31,7.39,7.67,0.14,0.58,23.6,24,0.83,4.34,0.91,0.420,0.609,0.24,0.37,2.8,2.49,347
raster,modulo,10,24,6,2048,4.31,5.31,7.26,7.53,0.14,0.59,23.6,24,0.83,4.34,0.91,0.420,0.609,0.24,0.37,3.4,2.49,371
raster,rotated,6,24,6,2048,4.31,5.31,8.75,9.15,0.11,0.49,23.7,24,0.86,4.34,0.91,0.380,0.642,0.20,0.33,2.0,2.79,359
raster,rotated,8,24,6,2048,4.31,5.31,8.19,8.62,0.12,0.53,23.7,24,0.85,4.34,0.91,0.380,0.642,0.21,0.36,2.6,2.79,372
raster,rotated,10,24,6,2048,4.31,5.31,8.07,8.49,0.12,0.53,23.7,24,0.85,4.34,0.91,0.380,0.642,0.21,0.36,3.2,2.79,406
n256,xor,8,24,6,512,1.90,2.90,4.55,4.42,0.22,0.42,22.4,24,0.65,4.02,0.99,0.031,0.578,0.03,0.48,2.0,3.21,177
n256,modulo,8,24,6,512,1.90,2.90,4.51,4.38,0.22,0.42,22.5,24,0.65,4.02,0.99,0.000,0.535,0.00,0.43,2.1,3.21,177
n256,rotated,8,24,6,512,1.90,2.90,5.36,5.38,0.19,0.35,22.7,24,0.71,4.02,0.99,0.000,0.875,0.00,0.55,1.8,3.73,201
n64,xor,8,24,6,512,2.62,3.62,6.20,6.13,0.16,0.42,22.6,24,0.75,3.00,0.74,0.008,0.752,0.00,0.36,1.9,3.33,238
n64,modulo,8,24,6,512,2.62,3.62,6.19,6.11,0.16,0.42,22.6,24,0.74,3.00,0.74,0.008,0.752,0.00,0.36,1.9,3.33,237
n64,rotated,8,24,6,512,2.62,3.62,6.20,6.15,0.16,0.42,22.6,24,0.74,3.00,0.74,0.008,0.752,0.00,0.36,1.9,3.33,238
uniform,xor,6,24,6,256,3.84,4.84,4.58,4.01,0.22,0.84,20.5,24,0.50,4.27,0.82,0.363,0.535,0.35,0.51,3.4,1.23,217
uniform,xor,8,24,6,256,3.84,4.84,4.58,4.02,0.22,0.84,20.9,24,0.53,4.27,0.82,0.363,0.535,0.35,0.51,4.0,1.23,237
uniform,xor,10,24,6,256,3.84,4.84,4.53,4.00,0.22,0.85,20.9,24,0.52,4.27,0.82,0.363,0.535,0.35,0.51,4.4,1.23,249
virus,xor,8,24,6,512,2.00,3.00,8.13,7.77,0.12,0.25,21.3,24,0.72,31.00,0.00,0.250,0.250,0.95,0.95,7.4,1.00,663
sustained,xor,6,24,3,2766,2.06,3.06,4.25,4.28,0.24,0.49,23.6,24,0.70,4.08,0.96,0.164,0.326,0.16,0.34,1.7,2.68,158
sustained,xor,8,24,3,2766,2.06,3.06,4.04,4.02,0.25,0.51,23.5,24,0.68,4.08,0.96,0.164,0.326,0.17,0.35,2.0,2.68,157
sustained,xor,10,24,3,2766,2.06,3.06,4.03,4.01,0.25,0.51,23.5,24,0.68,4.08,0.96,0.164,0.326,0.17,0.35,2.1,2.68,162
raster,xor,6,24,3,2048,4.31,5.31,8.68,9.16,0.12,0.50,23.7,24,0.85,4.34,0.91,0.284,0.838,0.14,0.44,1.9,2.89,349
raster,xor,8,24,3,2048,4.31,5.31,7.31,7.74,0.14,0.59,23.7,24,0.83,4.34,0.91,0.284,0.838,0.17,0.52,2.5,2.89,324
raster,xor,10,24,3,2048,4.31,5.31,6.96,7.38,0.14,0.62,23.6,24,0.82,4.34,0.91,0.284,0.838,0.18,0.55,2.9,2.89,330
n256,xor,6,24,3,512,1.90,2.90,4.39,4.23,0.23,0.43,22.6,24,0.66,4.02,0.99,0.031,0.578,0.03,0.50,1.5,3.21,153
n256,xor,8,24,3,512,1.90,2.90,4.18,4.04,0.24,0.45,22.6,24,0.64,4.02,0.99,0.031,0.578,0.03,0.52,1.7,3.21,153
n256,xor,10,24,3,512,1.90,2.90,4.16,4.02,0.24,0.46,22.6,24,0.63,4.02,0.99,0.031,0.578,0.03,0.52,1.9,3.21,158
n64,xor,6,24,3,512,2.62,3.62,4.85,4.77,0.21,0.54,22.7,24,0.70,3.00,0.74,0.008,0.752,0.00,0.47,1.5,3.33,171
n64,xor,8,24,3,512,2.62,3.62,4.18,4.09,0.24,0.63,22.9,24,0.65,3.00,0.74,0.008,0.752,0.01,0.54,1.8,3.33,156
n64,xor,10,24,3,512,2.62,3.62,4.10,4.00,0.24,0.64,22.8,24,0.65,3.00,0.74,0.008,0.752,0.01,0.55,1.9,3.33,156
