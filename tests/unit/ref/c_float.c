/* Host FP32 addition for the reference model's unit check */
#include <math.h>
#include <stdint.h>
#include <string.h>

#ifdef __cplusplus
extern "C"
#endif
uint32_t c_fp32_add(uint32_t a, uint32_t b);

uint32_t c_fp32_add(uint32_t a, uint32_t b)
{
    volatile float x;
    volatile float y;
    float sum;
    uint32_t bits;

    memcpy((void *)&x, &a, sizeof x);
    memcpy((void *)&y, &b, sizeof y);
    sum = x + y;
    if (isnan(sum))
        return 0x7FC00000u;
    memcpy(&bits, &sum, sizeof bits);
    return bits;
}
