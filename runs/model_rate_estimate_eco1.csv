stream,mapping,contexts,pool,handback_gap,link,queries,visits,walks,cycles_per_result,steady,new_walker,resume_walker,pool_mean,pool_max,pool_full,slots_per_visit,drops_per_visit,tile_visits_min,tile_visits_max,port_busy_min,port_busy_max,live_contexts_mean,window_balance,latency
sustained,modulo,6,12,6,release_1_1,2766,2.06,3.06,4.56,4.65,0.22,0.45,11.7,12,0.73,4.08,0.96,0.211,0.279,0.19,0.28,1.8,2.53,119
sustained,modulo,6,16,6,release_1_1,2766,2.06,3.06,4.41,4.46,0.23,0.47,15.6,16,0.71,4.08,0.96,0.211,0.279,0.20,0.29,1.9,2.53,135
sustained,modulo,6,20,6,release_1_1,2766,2.06,3.06,4.36,4.40,0.23,0.47,19.6,20,0.71,4.08,0.96,0.211,0.279,0.20,0.29,1.9,2.53,152
sustained,modulo,6,24,6,release_1_1,2766,2.06,3.06,4.32,4.36,0.23,0.48,23.6,24,0.70,4.08,0.96,0.211,0.279,0.21,0.29,1.9,2.53,168
sustained,modulo,6,32,6,release_1_1,2766,2.06,3.06,4.24,4.26,0.24,0.49,31.4,32,0.70,4.08,0.96,0.211,0.279,0.21,0.30,2.0,2.53,200
sustained,modulo,6,48,6,release_1_1,2766,2.06,3.06,4.13,4.12,0.24,0.50,47.1,48,0.68,4.08,0.96,0.211,0.279,0.21,0.31,2.0,2.53,261
sustained,modulo,8,12,6,release_1_1,2766,2.06,3.06,4.41,4.45,0.23,0.47,11.7,12,0.72,4.08,0.96,0.211,0.279,0.20,0.29,2.2,2.53,129
sustained,modulo,8,16,6,release_1_1,2766,2.06,3.06,4.31,4.34,0.23,0.48,15.6,16,0.71,4.08,0.96,0.211,0.279,0.21,0.29,2.3,2.53,146
sustained,modulo,8,20,6,release_1_1,2766,2.06,3.06,4.23,4.24,0.24,0.49,19.6,20,0.70,4.08,0.96,0.211,0.279,0.21,0.30,2.3,2.53,161
sustained,modulo,8,24,6,release_1_1,2766,2.06,3.06,4.21,4.22,0.24,0.49,23.6,24,0.70,4.08,0.96,0.211,0.279,0.21,0.30,2.3,2.53,178
sustained,modulo,8,32,6,release_1_1,2766,2.06,3.06,4.15,4.15,0.24,0.50,31.4,32,0.69,4.08,0.96,0.211,0.279,0.21,0.30,2.4,2.53,209
sustained,modulo,8,48,6,release_1_1,2766,2.06,3.06,4.07,4.05,0.25,0.51,47.1,48,0.68,4.08,0.96,0.211,0.279,0.22,0.31,2.5,2.53,271
sustained,modulo,10,12,6,release_1_1,2766,2.06,3.06,4.39,4.43,0.23,0.47,11.7,12,0.71,4.08,0.96,0.211,0.279,0.20,0.29,2.5,2.53,139
sustained,modulo,10,16,6,release_1_1,2766,2.06,3.06,4.27,4.29,0.23,0.48,15.6,16,0.70,4.08,0.96,0.211,0.279,0.21,0.29,2.6,2.53,156
sustained,modulo,10,20,6,release_1_1,2766,2.06,3.06,4.23,4.24,0.24,0.49,19.6,20,0.70,4.08,0.96,0.211,0.279,0.21,0.30,2.7,2.53,172
sustained,modulo,10,24,6,release_1_1,2766,2.06,3.06,4.21,4.22,0.24,0.49,23.5,24,0.70,4.08,0.96,0.211,0.279,0.21,0.30,2.7,2.53,188
sustained,modulo,10,32,6,release_1_1,2766,2.06,3.06,4.12,4.11,0.24,0.50,31.4,32,0.68,4.08,0.96,0.211,0.279,0.22,0.31,2.8,2.53,221
sustained,modulo,10,48,6,release_1_1,2766,2.06,3.06,4.07,4.05,0.25,0.51,47.1,48,0.68,4.08,0.96,0.211,0.279,0.22,0.31,2.8,2.53,284
sustained,xor,6,24,6,release_1_1,2766,2.06,3.06,4.46,4.54,0.22,0.46,23.6,24,0.71,4.08,0.96,0.164,0.326,0.15,0.32,1.8,2.68,171
sustained,xor,8,24,6,release_1_1,2766,2.06,3.06,4.35,4.40,0.23,0.47,23.6,24,0.71,4.08,0.96,0.164,0.326,0.16,0.33,2.3,2.68,182
sustained,xor,10,24,6,release_1_1,2766,2.06,3.06,4.34,4.39,0.23,0.48,23.6,24,0.71,4.08,0.96,0.164,0.326,0.16,0.33,2.7,2.68,195
sustained,rotated,6,24,6,release_1_1,2766,2.06,3.06,4.55,4.65,0.22,0.45,23.6,24,0.72,4.08,0.96,0.126,0.446,0.14,0.40,1.8,2.79,174
sustained,rotated,8,24,6,release_1_1,2766,2.06,3.06,4.36,4.42,0.23,0.47,23.6,24,0.71,4.08,0.96,0.126,0.446,0.15,0.42,2.3,2.79,183
sustained,rotated,10,24,6,release_1_1,2766,2.06,3.06,4.36,4.42,0.23,0.47,23.5,24,0.70,4.08,0.96,0.126,0.446,0.15,0.42,2.7,2.79,196
raster,xor,6,24,6,release_1_1,2048,4.31,5.31,9.40,9.97,0.11,0.46,23.7,24,0.87,4.34,0.91,0.284,0.838,0.13,0.41,1.9,2.89,378
raster,xor,8,24,6,release_1_1,2048,4.31,5.31,8.85,9.45,0.11,0.49,23.7,24,0.86,4.34,0.91,0.284,0.838,0.14,0.43,2.5,2.89,394
raster,xor,10,24,6,release_1_1,2048,4.31,5.31,8.83,9.42,0.11,0.49,23.7,24,0.86,4.34,0.91,0.284,0.838,0.14,0.43,3.0,2.89,425
raster,modulo,6,24,6,release_1_1,2048,4.31,5.31,7.84,8.08,0.13,0.55,23.6,24,0.84,4.34,0.91,0.420,0.609,0.22,0.34,2.3,2.49,334
raster,modulo,8,24,6,release_1_1,2048,4.31,5.31,7.39,7.67,0.14,0.58,23.6,24,0.83,4.34,0.91,0.420,0.609,0.24,0.37,2.8,2.49,347
raster,modulo,10,24,6,release_1_1,2048,4.31,5.31,7.26,7.53,0.14,0.59,23.6,24,0.83,4.34,0.91,0.420,0.609,0.24,0.37,3.4,2.49,371
raster,rotated,6,24,6,release_1_1,2048,4.31,5.31,8.75,9.15,0.11,0.49,23.7,24,0.86,4.34,0.91,0.380,0.642,0.20,0.33,2.0,2.79,359
raster,rotated,8,24,6,release_1_1,2048,4.31,5.31,8.19,8.62,0.12,0.53,23.7,24,0.85,4.34,0.91,0.380,0.642,0.21,0.36,2.6,2.79,372
raster,rotated,10,24,6,release_1_1,2048,4.31,5.31,8.07,8.49,0.12,0.53,23.7,24,0.85,4.34,0.91,0.380,0.642,0.21,0.36,3.2,2.79,406
n256,xor,8,24,6,release_1_1,512,1.90,2.90,4.55,4.42,0.22,0.42,22.4,24,0.65,4.02,0.99,0.031,0.578,0.03,0.48,2.0,3.21,177
n256,modulo,8,24,6,release_1_1,512,1.90,2.90,4.51,4.38,0.22,0.42,22.5,24,0.65,4.02,0.99,0.000,0.535,0.00,0.43,2.1,3.21,177
n256,rotated,8,24,6,release_1_1,512,1.90,2.90,5.36,5.38,0.19,0.35,22.7,24,0.71,4.02,0.99,0.000,0.875,0.00,0.55,1.8,3.73,201
n64,xor,8,24,6,release_1_1,512,2.62,3.62,6.20,6.13,0.16,0.42,22.6,24,0.75,3.00,0.74,0.008,0.752,0.00,0.36,1.9,3.33,238
n64,modulo,8,24,6,release_1_1,512,2.62,3.62,6.19,6.11,0.16,0.42,22.6,24,0.74,3.00,0.74,0.008,0.752,0.00,0.36,1.9,3.33,237
n64,rotated,8,24,6,release_1_1,512,2.62,3.62,6.20,6.15,0.16,0.42,22.6,24,0.74,3.00,0.74,0.008,0.752,0.00,0.36,1.9,3.33,238
uniform,modulo,6,24,6,release_1_1,256,3.84,4.84,4.61,4.02,0.22,0.83,20.3,24,0.53,4.27,0.82,0.383,0.594,0.35,0.56,3.4,1.28,216
uniform,modulo,8,24,6,release_1_1,256,3.84,4.84,4.48,4.00,0.22,0.86,21.0,24,0.54,4.27,0.82,0.383,0.594,0.36,0.58,4.0,1.28,235
uniform,modulo,10,24,6,release_1_1,256,3.84,4.84,4.62,4.01,0.22,0.83,20.4,24,0.51,4.27,0.82,0.383,0.594,0.35,0.56,4.4,1.28,252
virus,modulo,8,24,6,release_1_1,768,1.00,2.00,4.50,4.25,0.22,0.22,22.6,24,0.65,31.00,0.00,0.125,0.125,0.86,0.86,6.6,1.00,340
sustained,modulo,6,24,3,pipelined,2766,2.06,3.06,4.15,4.16,0.24,0.50,23.5,24,0.69,4.08,0.96,0.211,0.279,0.21,0.30,1.8,2.53,156
sustained,modulo,8,24,3,pipelined,2766,2.06,3.06,4.02,4.00,0.25,0.51,23.5,24,0.68,4.08,0.96,0.211,0.279,0.22,0.31,2.0,2.53,156
sustained,modulo,10,24,3,pipelined,2766,2.06,3.06,4.02,4.00,0.25,0.51,23.5,24,0.68,4.08,0.96,0.211,0.279,0.22,0.31,2.1,2.53,160
raster,modulo,6,24,3,pipelined,2048,4.31,5.31,7.29,7.48,0.14,0.59,23.6,24,0.83,4.34,0.91,0.420,0.609,0.24,0.37,2.3,2.49,310
raster,modulo,8,24,3,pipelined,2048,4.31,5.31,6.27,6.47,0.16,0.69,23.6,24,0.80,4.34,0.91,0.420,0.609,0.28,0.43,2.8,2.49,293
raster,modulo,10,24,3,pipelined,2048,4.31,5.31,6.01,6.23,0.17,0.72,23.6,24,0.79,4.34,0.91,0.420,0.609,0.29,0.45,3.2,2.49,299
n256,modulo,6,24,3,pipelined,512,1.90,2.90,4.37,4.20,0.23,0.43,22.6,24,0.66,4.02,0.99,0.000,0.535,0.00,0.44,1.5,3.21,152
n256,modulo,8,24,3,pipelined,512,1.90,2.90,4.21,4.06,0.24,0.45,22.7,24,0.64,4.02,0.99,0.000,0.535,0.00,0.46,1.7,3.21,154
n256,modulo,10,24,3,pipelined,512,1.90,2.90,4.20,4.05,0.24,0.45,22.6,24,0.63,4.02,0.99,0.000,0.535,0.00,0.46,1.9,3.21,159
n64,modulo,6,24,3,pipelined,512,2.62,3.62,4.89,4.85,0.20,0.54,22.8,24,0.69,3.00,0.74,0.008,0.752,0.00,0.46,1.5,3.33,173
n64,modulo,8,24,3,pipelined,512,2.62,3.62,4.19,4.09,0.24,0.63,22.8,24,0.63,3.00,0.74,0.008,0.752,0.01,0.54,1.8,3.33,157
n64,modulo,10,24,3,pipelined,512,2.62,3.62,4.12,4.02,0.24,0.64,22.9,24,0.65,3.00,0.74,0.008,0.752,0.01,0.55,1.9,3.33,157
sustained,modulo,8,24,6,release_1_1,2766,2.06,3.06,4.21,4.22,0.24,0.49,23.6,24,0.70,4.08,0.96,0.211,0.279,0.21,0.30,2.3,2.53,178
sustained,modulo,8,24,6,eco1,2766,2.06,3.06,4.03,4.00,0.25,0.51,23.5,24,0.69,4.08,0.96,0.211,0.279,0.22,0.31,2.2,2.53,161
n64,modulo,8,24,6,release_1_1,512,2.62,3.62,6.19,6.11,0.16,0.42,22.6,24,0.74,3.00,0.74,0.008,0.752,0.00,0.36,1.9,3.33,237
n64,modulo,8,24,6,eco1,512,2.62,3.62,4.38,4.31,0.23,0.60,22.7,24,0.66,3.00,0.74,0.008,0.752,0.01,0.52,2.1,3.33,170
raster_sustained,modulo,8,24,6,release_1_1,2048,2.26,3.26,5.62,5.46,0.18,0.40,23.5,24,0.78,4.17,0.90,0.174,0.365,0.11,0.27,2.1,3.76,228
raster_sustained,modulo,8,24,6,eco1,2048,2.26,3.26,4.98,4.79,0.20,0.45,23.4,24,0.75,4.17,0.90,0.174,0.365,0.13,0.31,2.0,3.76,195
raster,modulo,8,24,6,release_1_1,2048,4.31,5.31,7.39,7.67,0.14,0.58,23.6,24,0.83,4.34,0.91,0.420,0.609,0.24,0.37,2.8,2.49,347
raster,modulo,8,24,6,eco1,2048,4.31,5.31,6.30,6.52,0.16,0.68,23.6,24,0.81,4.34,0.91,0.420,0.609,0.28,0.43,3.0,2.49,297
