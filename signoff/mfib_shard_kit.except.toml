# Cells that the kit ECO replaced or resized and legalization then moved,
# by rule and old cell, as the ECO writes them to 5_4_kit_eco_except.toml
[frozen]
except = [
    # four inputs: AOI211x1_ASAP7_75t_L
    "u_access._1997_",
    "u_access.u_hash._1288_",
    "u_access.u_hash._1684_",
    # four inputs: AOI211x1_ASAP7_75t_R
    "u_access._1605_",
    "u_access._2052_",
    "u_access._2297_",
    "u_access.u_hash._1849_",
    # next drive: BUFx2_ASAP7_75t_L
    "g_way[0].u_way.u_decode.place3400",
    "g_way[0].u_way.u_decode.place4325",
    "g_way[1].u_way.u_decode.place3396",
    "g_way[1].u_way.u_decode.place3397",
    "g_way[2].u_way.u_decode.place3392",
    "g_way[2].u_way.u_decode.place3393",
    "g_way[2].u_way.u_decode.place3394",
    "g_way[3].u_way.u_decode.rebuffer4571",
    "g_way[3].u_way.u_decode.rebuffer4578",
    "g_way[3].u_way.u_decode.rebuffer4579",
    "g_way[3].u_way.u_decode.rebuffer4588",
    "g_way[3].u_way.u_decode.rebuffer7986",
    "g_way[3].u_way.u_decode.rebuffer7990",
    "g_way[3].u_way.u_sram.place3683",
    "g_way[3].u_way.u_sram.place3737",
    "g_way[4].u_way.u_decode.rebuffer4585",
    "g_way[4].u_way.u_decode.rebuffer7993",
    "g_way[4].u_way.u_sram.place3512",
    "g_way[4].u_way.u_sram.place3664",
    "g_way[7].u_way.u_decode.place3371",
    "g_way[7].u_way.u_decode.place3372",
    "g_way[7].u_way.u_decode.place3375",
    "g_way[7].u_way.u_sram.place4025",
    "input138",
    "input139",
    "input140",
    "input141",
    "input144",
    "input145",
    "input146",
    "input147",
    "input148",
    "input149",
    "input150",
    "input151",
    "input152",
    "input153",
    "input154",
    "input155",
    "input156",
    "input157",
    "input159",
    "input160",
    "input161",
    "input162",
    "input163",
    "input164",
    "input166",
    "input167",
    "input168",
    "input169",
    "input170",
    "input171",
    "input172",
    "input173",
    "input174",
    "input175",
    "input176",
    "input179",
    "input180",
    "input181",
    "input182",
    "input183",
    "input187",
    "input189",
    "input190",
    "input194",
    "input195",
    "input196",
    "input199",
    "input201",
    "input203",
    "input205",
    "input206",
    "input207",
    "input210",
    "input211",
    "input212",
    "input213",
    "input215",
    "input219",
    "input220",
    "input226",
    "input227",
    "input229",
    "input230",
    "input233",
    "input234",
    "input237",
    "input242",
    "input246",
    "input251",
    "input252",
    "input255",
    "input259",
    "input260",
    "input261",
    "input262",
    "input263",
    "input264",
    "input265",
    "input267",
    "input269",
    "input271",
    "input272",
    "input273",
    "input274",
    "input278",
    "input279",
    "input280",
    "input283",
    "input285",
    "input287",
    "input288",
    "input302",
    "input303",
    "input304",
    "input308",
    "input313",
    "input315",
    "input316",
    "input317",
    "input318",
    "input319",
    "input320",
    "input321",
    "input330",
    "input331",
    "input332",
    "input333",
    "input334",
    "input336",
    "input338",
    "input339",
    "input340",
    "input342",
    "input343",
    "input344",
    "input345",
    "input346",
    "input347",
    "input352",
    "input355",
    "input357",
    "input359",
    "input360",
    "input363",
    "input364",
    "input365",
    "input367",
    "input371",
    "input374",
    "input375",
    "input378",
    "input379",
    "input380",
    "input381",
    "input385",
    "input388",
    "input389",
    "input391",
    "input392",
    "input393",
    "input395",
    "input396",
    "input399",
    "input400",
    "input402",
    "input406",
    "input411",
    "input413",
    "input417",
    "input418",
    "input419",
    "input421",
    "input423",
    "input424",
    "input426",
    "input431",
    "input432",
    "input434",
    "input435",
    "input436",
    "input437",
    "input438",
    "input441",
    "input442",
    "input445",
    "input447",
    "input449",
    "input451",
    "input454",
    "input455",
    "input456",
    "input457",
    "input459",
    "input460",
    "input461",
    "input462",
    "input464",
    "input467",
    "input468",
    "input470",
    "input471",
    "input475",
    "input477",
    "input478",
    "input479",
    "input480",
    "input481",
    "input482",
    "input483",
    "input484",
    "input485",
    "input486",
    "input491",
    "input492",
    "input493",
    "input496",
    "input497",
    "input498",
    "input499",
    "input501",
    "input502",
    "input503",
    "input505",
    "input507",
    "input508",
    "input509",
    "input513",
    "input514",
    "input515",
    "input518",
    "input519",
    "input520",
    "input524",
    "input526",
    "input527",
    "input529",
    "input537",
    "input543",
    "input546",
    "input547",
    "input548",
    "input550",
    "input554",
    "input555",
    "input556",
    "input557",
    "input564",
    "input565",
    "input568",
    "output577",
    "output592",
    "output594",
    "output598",
    "output608",
    "place3404",
    "place3407",
    "place3479",
    "place3482",
    "place3487",
    "place3491",
    "place3497",
    "place3508",
    "place3541",
    "place3551",
    "place3555",
    "place3559",
    "place3566",
    "place3570",
    "place3580",
    "place3584",
    "place3598",
    "place3615",
    "place3622",
    "place3634",
    "place3642",
    "place3648",
    "place3663",
    "place3687",
    "place3711",
    "place3744",
    "place3746",
    "place3765",
    "place3771",
    "place3790",
    "place3796",
    "place3800",
    "place3810",
    "place3814",
    "place3821",
    "place4032",
    "place4034",
    "place4036",
    "place4037",
    "place4038",
    "place4053",
    "place4064",
    "place4147",
    "place4153",
    "place4154",
    "place4168",
    "place4169",
    "place4172",
    "place4173",
    "place4175",
    "place4182",
    "place4190",
    "place4191",
    "place4195",
    "place4197",
    "place4199",
    "place4207",
    "place4212",
    "place4227",
    "place4245",
    "place4254",
    "place4256",
    "place4257",
    "place4263",
    "place4268",
    "place4271",
    "place4317",
    "place4386",
    "place4395",
    "place4401",
    "place4414",
    "place4417",
    "place4423",
    "place4424",
    "place4477",
    "place4527",
    "place4543",
    "place4545",
    "place4546",
    "place4548",
    "place4552",
    "place4553",
    "place4554",
    "rebuffer7966",
    "u_access.place4121",
    "u_access.place4300",
    "u_access.place4304",
    "u_access.place4307",
    "u_access.place4310",
    "u_access.place4312",
    "u_access.rebuffer7961",
    "u_access.rebuffer7977",
    "u_access.u_hash.place3975",
    "u_access.u_hash.place4054",
    "u_queue.place3856",
    "u_queue.place3880",
    "u_queue.place3885",
    "u_queue.place3887",
    "u_queue.place3899",
    "u_queue.place3902",
    "u_queue.place3943",
    "u_queue.place3950",
    "u_queue.place3951",
    "u_queue.place3969",
    "u_queue.place3999",
    "u_queue.place4085",
    "u_queue.place4089",
    "u_queue.place4096",
    "u_queue.place4097",
    "u_queue.place4099",
    "u_queue.place4106",
    "u_queue.place4109",
    "u_queue.place4114",
    "u_queue.place4290",
    "u_queue.place4293",
    "u_queue.place4294",
    "u_queue.place4338",
    "u_queue.place4353",
    "u_queue.place4360",
    "u_queue.place4364",
    "u_queue.place4471",
    "u_queue.place4475",
    "u_queue.place4478",
    "u_queue.place4482",
    "u_queue.place4483",
    "u_queue.place4484",
    "u_queue.place4488",
    "u_queue.place4489",
    "u_queue.place4491",
    "u_queue.place4495",
    "u_queue.place4496",
    "u_queue.place4500",
    "u_queue.place4502",
    "u_queue.place4503",
    "u_queue.place4504",
    "u_queue.place4510",
    "u_queue.place4511",
    "u_queue.place4515",
    "u_queue.place4517",
    "u_queue.place4518",
    "u_queue.place4521",
    "u_queue.place4522",
    "u_queue.place4524",
    "u_queue.place4526",
    "u_queue.place4533",
    "u_queue.place4537",
    "u_queue.place4540",
    "u_queue.place4547",
    "u_queue.rebuffer4581",
    "u_queue.rebuffer4615",
    "u_queue.rebuffer7965",
    "u_queue.rebuffer7987",
    # next drive: BUFx2_ASAP7_75t_R
    "clkload10",
    "clkload122",
    "clkload13",
    "clkload15",
    "clkload17",
    "clkload35",
    "clkload48",
    "clkload51",
    "clkload63",
    "clkload71",
    "clkload81",
    "g_way[3].u_way.u_sram.hold8013",
    "g_way[4].u_way.u_sram.hold5238",
    "g_way[4].u_way.u_sram.hold5257",
    "g_way[4].u_way.u_sram.hold5310",
    "g_way[4].u_way.u_sram.hold7060",
    "hold4680",
    "hold4681",
    "hold4682",
    "hold4683",
    "hold4684",
    "hold4685",
    "hold4686",
    "hold4687",
    "hold4688",
    "hold4689",
    "hold4690",
    "hold4691",
    "hold4692",
    "hold4693",
    "hold4694",
    "hold4695",
    "hold4697",
    "hold4698",
    "hold4699",
    "hold4701",
    "hold4702",
    "hold4703",
    "hold4704",
    "hold4705",
    "hold4706",
    "hold4707",
    "hold4708",
    "hold4709",
    "hold4710",
    "hold4711",
    "hold4713",
    "hold4714",
    "hold4715",
    "hold4716",
    "hold4719",
    "hold4720",
    "hold4721",
    "hold4722",
    "hold4724",
    "hold4725",
    "hold4726",
    "hold4727",
    "hold4728",
    "hold4729",
    "hold4730",
    "hold4731",
    "hold4734",
    "hold4736",
    "hold4740",
    "hold4741",
    "hold4743",
    "hold4747",
    "hold4749",
    "hold4750",
    "hold4751",
    "hold4752",
    "hold4756",
    "hold4757",
    "hold4758",
    "hold4759",
    "hold4760",
    "hold4762",
    "hold4763",
    "hold4764",
    "hold4766",
    "hold4767",
    "hold4768",
    "hold4769",
    "hold4770",
    "hold4771",
    "hold4772",
    "hold4774",
    "hold4778",
    "hold4779",
    "hold4780",
    "hold4784",
    "hold4785",
    "hold4787",
    "hold4788",
    "hold4790",
    "hold4792",
    "hold4793",
    "hold4795",
    "hold4797",
    "hold4799",
    "hold4802",
    "hold4805",
    "hold4807",
    "hold4809",
    "hold4811",
    "hold4813",
    "hold4815",
    "hold4816",
    "hold4819",
    "hold4821",
    "hold4823",
    "hold4826",
    "hold4828",
    "hold4829",
    "hold4832",
    "hold4834",
    "hold4835",
    "hold4836",
    "hold4838",
    "hold4842",
    "hold4844",
    "hold4846",
    "hold4848",
    "hold4850",
    "hold4853",
    "hold4855",
    "hold4857",
    "hold4860",
    "hold4863",
    "hold4867",
    "hold4869",
    "hold4872",
    "hold4874",
    "hold4877",
    "hold4880",
    "hold4882",
    "hold4884",
    "hold4886",
    "hold4888",
    "hold4889",
    "hold4890",
    "hold4892",
    "hold4893",
    "hold4894",
    "hold4895",
    "hold4897",
    "hold4901",
    "hold4905",
    "hold4907",
    "hold4909",
    "hold4911",
    "hold4912",
    "hold4916",
    "hold4917",
    "hold4918",
    "hold4919",
    "hold4920",
    "hold4923",
    "hold4929",
    "hold4931",
    "hold4933",
    "hold4938",
    "hold4939",
    "hold4941",
    "hold4943",
    "hold4951",
    "hold4953",
    "hold4955",
    "hold4957",
    "hold4961",
    "hold4962",
    "hold4964",
    "hold4967",
    "hold4969",
    "hold4973",
    "hold4974",
    "hold4976",
    "hold4979",
    "hold4980",
    "hold4982",
    "hold4983",
    "hold4984",
    "hold4990",
    "hold4992",
    "hold4993",
    "hold4994",
    "hold4998",
    "hold4999",
    "hold5003",
    "hold5004",
    "hold5010",
    "hold5011",
    "hold5015",
    "hold5017",
    "hold5018",
    "hold5020",
    "hold5022",
    "hold5025",
    "hold5026",
    "hold5027",
    "hold5028",
    "hold5031",
    "hold5034",
    "hold5043",
    "hold5044",
    "hold5045",
    "hold5049",
    "hold5051",
    "hold5052",
    "hold5053",
    "hold5058",
    "hold5059",
    "hold5062",
    "hold5066",
    "hold5067",
    "hold5069",
    "hold5072",
    "hold5074",
    "hold5075",
    "hold5079",
    "hold5080",
    "hold5083",
    "hold5084",
    "hold5085",
    "hold5088",
    "hold5089",
    "hold5091",
    "hold5092",
    "hold5093",
    "hold5095",
    "hold5096",
    "hold5097",
    "hold5100",
    "hold5103",
    "hold5104",
    "hold5105",
    "hold5108",
    "hold5111",
    "hold5113",
    "hold5115",
    "hold5116",
    "hold5120",
    "hold5125",
    "hold5127",
    "hold5129",
    "hold5130",
    "hold5131",
    "hold5132",
    "hold5133",
    "hold5134",
    "hold5135",
    "hold5137",
    "hold5138",
    "hold5139",
    "hold5140",
    "hold5141",
    "hold5144",
    "hold5145",
    "hold5146",
    "hold5147",
    "hold5148",
    "hold5149",
    "hold5155",
    "hold5157",
    "hold5159",
    "hold5160",
    "hold5164",
    "hold5165",
    "hold5166",
    "hold5169",
    "hold5170",
    "hold5171",
    "hold5172",
    "hold5173",
    "hold5174",
    "hold5176",
    "hold5178",
    "hold5179",
    "hold5182",
    "hold5186",
    "hold5187",
    "hold5188",
    "hold5193",
    "hold5198",
    "hold5199",
    "hold5206",
    "hold5208",
    "hold5209",
    "hold5211",
    "hold5213",
    "hold5220",
    "hold5223",
    "hold5227",
    "hold5231",
    "hold5232",
    "hold5233",
    "hold5234",
    "hold5241",
    "hold5242",
    "hold5243",
    "hold5246",
    "hold5247",
    "hold5248",
    "hold5249",
    "hold5258",
    "hold5259",
    "hold5260",
    "hold5261",
    "hold5264",
    "hold5265",
    "hold5266",
    "hold5267",
    "hold5268",
    "hold5269",
    "hold5270",
    "hold5272",
    "hold5274",
    "hold5275",
    "hold5276",
    "hold5277",
    "hold5283",
    "hold5284",
    "hold5287",
    "hold5288",
    "hold5289",
    "hold5290",
    "hold5291",
    "hold5292",
    "hold5298",
    "hold5299",
    "hold5302",
    "hold5311",
    "hold5312",
    "hold5313",
    "hold5314",
    "hold5315",
    "hold5316",
    "hold5322",
    "hold5326",
    "hold5327",
    "hold5329",
    "hold5331",
    "hold5333",
    "hold5338",
    "hold5341",
    "hold5344",
    "hold5353",
    "hold5356",
    "hold5362",
    "hold5365",
    "hold5366",
    "hold5373",
    "hold5378",
    "hold5379",
    "hold5381",
    "hold5382",
    "hold5387",
    "hold5390",
    "hold5391",
    "hold5392",
    "hold5393",
    "hold5394",
    "hold5396",
    "hold5397",
    "hold5399",
    "hold5400",
    "hold5401",
    "hold5403",
    "hold5407",
    "hold5408",
    "hold5409",
    "hold5415",
    "hold5417",
    "hold5419",
    "hold5420",
    "hold5421",
    "hold5422",
    "hold5424",
    "hold5426",
    "hold5427",
    "hold5429",
    "hold5430",
    "hold5431",
    "hold5433",
    "hold5435",
    "hold5436",
    "hold5440",
    "hold5442",
    "hold5443",
    "hold5445",
    "hold5446",
    "hold5449",
    "hold5450",
    "hold5451",
    "hold5452",
    "hold5453",
    "hold5454",
    "hold5455",
    "hold5456",
    "hold5457",
    "hold5460",
    "hold5461",
    "hold5462",
    "hold5463",
    "hold5464",
    "hold5465",
    "hold5466",
    "hold5467",
    "hold5468",
    "hold5473",
    "hold5474",
    "hold5475",
    "hold5476",
    "hold5491",
    "hold5494",
    "hold5496",
    "hold5498",
    "hold5502",
    "hold5505",
    "hold5507",
    "hold5508",
    "hold5509",
    "hold5512",
    "hold5513",
    "hold5517",
    "hold5520",
    "hold5523",
    "hold5524",
    "hold5525",
    "hold5526",
    "hold5529",
    "hold5530",
    "hold5539",
    "hold5541",
    "hold5542",
    "hold5543",
    "hold5545",
    "hold5546",
    "hold5548",
    "hold5550",
    "hold5552",
    "hold5553",
    "hold5554",
    "hold5555",
    "hold5556",
    "hold5557",
    "hold5560",
    "hold5563",
    "hold5569",
    "hold5571",
    "hold5573",
    "hold5574",
    "hold5575",
    "hold5577",
    "hold5578",
    "hold5580",
    "hold5583",
    "hold5584",
    "hold5586",
    "hold5587",
    "hold5588",
    "hold5590",
    "hold5591",
    "hold5592",
    "hold5595",
    "hold5596",
    "hold5600",
    "hold5601",
    "hold5602",
    "hold5611",
    "hold5612",
    "hold5613",
    "hold5614",
    "hold5615",
    "hold5617",
    "hold5618",
    "hold5619",
    "hold5621",
    "hold5622",
    "hold5624",
    "hold5626",
    "hold5630",
    "hold5637",
    "hold5641",
    "hold5643",
    "hold5644",
    "hold5647",
    "hold5649",
    "hold5651",
    "hold5652",
    "hold5656",
    "hold5657",
    "hold5659",
    "hold5660",
    "hold5661",
    "hold5662",
    "hold5665",
    "hold5666",
    "hold5667",
    "hold5668",
    "hold5669",
    "hold5670",
    "hold5671",
    "hold5674",
    "hold5675",
    "hold5678",
    "hold5686",
    "hold5687",
    "hold5690",
    "hold5691",
    "hold5693",
    "hold5694",
    "hold5695",
    "hold5696",
    "hold5697",
    "hold5698",
    "hold5702",
    "hold5703",
    "hold5705",
    "hold5710",
    "hold5712",
    "hold5713",
    "hold5714",
    "hold5718",
    "hold5719",
    "hold5720",
    "hold5721",
    "hold5722",
    "hold5725",
    "hold5727",
    "hold5728",
    "hold5729",
    "hold5732",
    "hold5734",
    "hold5735",
    "hold5736",
    "hold5739",
    "hold5740",
    "hold5741",
    "hold5745",
    "hold5746",
    "hold5748",
    "hold5749",
    "hold5750",
    "hold5751",
    "hold5752",
    "hold5753",
    "hold5756",
    "hold5758",
    "hold5761",
    "hold5762",
    "hold5764",
    "hold5766",
    "hold5767",
    "hold5768",
    "hold5770",
    "hold5772",
    "hold5773",
    "hold5774",
    "hold5775",
    "hold5777",
    "hold5778",
    "hold5781",
    "hold5782",
    "hold5784",
    "hold5785",
    "hold5787",
    "hold5788",
    "hold5789",
    "hold5790",
    "hold5791",
    "hold5794",
    "hold5796",
    "hold5797",
    "hold5798",
    "hold5800",
    "hold5801",
    "hold5802",
    "hold5804",
    "hold5807",
    "hold5808",
    "hold5809",
    "hold5810",
    "hold5811",
    "hold5812",
    "hold5813",
    "hold5815",
    "hold5816",
    "hold5817",
    "hold5818",
    "hold5820",
    "hold5821",
    "hold5822",
    "hold5825",
    "hold5826",
    "hold5828",
    "hold5829",
    "hold5830",
    "hold5831",
    "hold5833",
    "hold5834",
    "hold5835",
    "hold5836",
    "hold5840",
    "hold5841",
    "hold5842",
    "hold5846",
    "hold5847",
    "hold5851",
    "hold5852",
    "hold5854",
    "hold5856",
    "hold5857",
    "hold5860",
    "hold5861",
    "hold5862",
    "hold5863",
    "hold5866",
    "hold5867",
    "hold5872",
    "hold5873",
    "hold5874",
    "hold5875",
    "hold5876",
    "hold5877",
    "hold5878",
    "hold5879",
    "hold5882",
    "hold5883",
    "hold5885",
    "hold5886",
    "hold5893",
    "hold5897",
    "hold5898",
    "hold5900",
    "hold5901",
    "hold5902",
    "hold5904",
    "hold5905",
    "hold5907",
    "hold5909",
    "hold5912",
    "hold5913",
    "hold5917",
    "hold5918",
    "hold5919",
    "hold5921",
    "hold5922",
    "hold5927",
    "hold5930",
    "hold5931",
    "hold5932",
    "hold5933",
    "hold5935",
    "hold5936",
    "hold5942",
    "hold5944",
    "hold5945",
    "hold5946",
    "hold5948",
    "hold5952",
    "hold5953",
    "hold5954",
    "hold5955",
    "hold5960",
    "hold5961",
    "hold5963",
    "hold5964",
    "hold5965",
    "hold5966",
    "hold5967",
    "hold5968",
    "hold5969",
    "hold5971",
    "hold5973",
    "hold5977",
    "hold5982",
    "hold5983",
    "hold5987",
    "hold5988",
    "hold5989",
    "hold5990",
    "hold5991",
    "hold5992",
    "hold5995",
    "hold5998",
    "hold5999",
    "hold6000",
    "hold6002",
    "hold6003",
    "hold6004",
    "hold6005",
    "hold6006",
    "hold6007",
    "hold6009",
    "hold6010",
    "hold6011",
    "hold6012",
    "hold6014",
    "hold6015",
    "hold6018",
    "hold6019",
    "hold6030",
    "hold6031",
    "hold6033",
    "hold6034",
    "hold6036",
    "hold6037",
    "hold6038",
    "hold6039",
    "hold6040",
    "hold6041",
    "hold6042",
    "hold6043",
    "hold6044",
    "hold6047",
    "hold6050",
    "hold6052",
    "hold6054",
    "hold6056",
    "hold6060",
    "hold6061",
    "hold6062",
    "hold6064",
    "hold6065",
    "hold6067",
    "hold6069",
    "hold6072",
    "hold6073",
    "hold6074",
    "hold6076",
    "hold6077",
    "hold6078",
    "hold6083",
    "hold6084",
    "hold6086",
    "hold6087",
    "hold6089",
    "hold6092",
    "hold6094",
    "hold6096",
    "hold6099",
    "hold6102",
    "hold6104",
    "hold6105",
    "hold6106",
    "hold6107",
    "hold6108",
    "hold6109",
    "hold6110",
    "hold6111",
    "hold6112",
    "hold6115",
    "hold6119",
    "hold6121",
    "hold6122",
    "hold6124",
    "hold6125",
    "hold6131",
    "hold6133",
    "hold6134",
    "hold6136",
    "hold6140",
    "hold6145",
    "hold6146",
    "hold6148",
    "hold6149",
    "hold6150",
    "hold6154",
    "hold6158",
    "hold6160",
    "hold6161",
    "hold6162",
    "hold6163",
    "hold6164",
    "hold6165",
    "hold6166",
    "hold6168",
    "hold6170",
    "hold6177",
    "hold6179",
    "hold6181",
    "hold6182",
    "hold6185",
    "hold6186",
    "hold6188",
    "hold6190",
    "hold6192",
    "hold6195",
    "hold6196",
    "hold6197",
    "hold6198",
    "hold6201",
    "hold6204",
    "hold6205",
    "hold6206",
    "hold6207",
    "hold6208",
    "hold6210",
    "hold6214",
    "hold6215",
    "hold6216",
    "hold6219",
    "hold6223",
    "hold6224",
    "hold6225",
    "hold6229",
    "hold6231",
    "hold6233",
    "hold6234",
    "hold6235",
    "hold6238",
    "hold6239",
    "hold6241",
    "hold6242",
    "hold6247",
    "hold6248",
    "hold6249",
    "hold6250",
    "hold6253",
    "hold6254",
    "hold6255",
    "hold6256",
    "hold6258",
    "hold6259",
    "hold6260",
    "hold6261",
    "hold6265",
    "hold6268",
    "hold6270",
    "hold6271",
    "hold6274",
    "hold6275",
    "hold6276",
    "hold6277",
    "hold6278",
    "hold6281",
    "hold6283",
    "hold6286",
    "hold6287",
    "hold6289",
    "hold6292",
    "hold6294",
    "hold6297",
    "hold6298",
    "hold6299",
    "hold6301",
    "hold6302",
    "hold6303",
    "hold6305",
    "hold6309",
    "hold6310",
    "hold6311",
    "hold6314",
    "hold6319",
    "hold6321",
    "hold6325",
    "hold6328",
    "hold6329",
    "hold6332",
    "hold6334",
    "hold6335",
    "hold6336",
    "hold6337",
    "hold6338",
    "hold6342",
    "hold6343",
    "hold6344",
    "hold6347",
    "hold6348",
    "hold6349",
    "hold6351",
    "hold6353",
    "hold6354",
    "hold6356",
    "hold6357",
    "hold6359",
    "hold6360",
    "hold6361",
    "hold6363",
    "hold6369",
    "hold6370",
    "hold6372",
    "hold6373",
    "hold6375",
    "hold6379",
    "hold6380",
    "hold6381",
    "hold6382",
    "hold6383",
    "hold6385",
    "hold6389",
    "hold6391",
    "hold6393",
    "hold6394",
    "hold6397",
    "hold6400",
    "hold6404",
    "hold6405",
    "hold6406",
    "hold6407",
    "hold6411",
    "hold6412",
    "hold6413",
    "hold6414",
    "hold6415",
    "hold6419",
    "hold6420",
    "hold6427",
    "hold6428",
    "hold6429",
    "hold6430",
    "hold6431",
    "hold6432",
    "hold6435",
    "hold6437",
    "hold6438",
    "hold6441",
    "hold6446",
    "hold6448",
    "hold6449",
    "hold6450",
    "hold6452",
    "hold6457",
    "hold6458",
    "hold6460",
    "hold6461",
    "hold6462",
    "hold6465",
    "hold6467",
    "hold6468",
    "hold6469",
    "hold6470",
    "hold6471",
    "hold6472",
    "hold6475",
    "hold6477",
    "hold6479",
    "hold6481",
    "hold6483",
    "hold6484",
    "hold6485",
    "hold6486",
    "hold6488",
    "hold6492",
    "hold6494",
    "hold6496",
    "hold6497",
    "hold6498",
    "hold6503",
    "hold6505",
    "hold6510",
    "hold6512",
    "hold6513",
    "hold6514",
    "hold6515",
    "hold6516",
    "hold6519",
    "hold6521",
    "hold6525",
    "hold6529",
    "hold6530",
    "hold6531",
    "hold6533",
    "hold6536",
    "hold6537",
    "hold6538",
    "hold6539",
    "hold6540",
    "hold6542",
    "hold6543",
    "hold6544",
    "hold6546",
    "hold6548",
    "hold6551",
    "hold6552",
    "hold6554",
    "hold6555",
    "hold6556",
    "hold6565",
    "hold6566",
    "hold6567",
    "hold6571",
    "hold6572",
    "hold6573",
    "hold6574",
    "hold6576",
    "hold6577",
    "hold6578",
    "hold6580",
    "hold6581",
    "hold6582",
    "hold6583",
    "hold6584",
    "hold6586",
    "hold6587",
    "hold6588",
    "hold6592",
    "hold6593",
    "hold6594",
    "hold6595",
    "hold6600",
    "hold6601",
    "hold6602",
    "hold6603",
    "hold6604",
    "hold6605",
    "hold6606",
    "hold6607",
    "hold6609",
    "hold6610",
    "hold6615",
    "hold6617",
    "hold6622",
    "hold6624",
    "hold6625",
    "hold6626",
    "hold6627",
    "hold6629",
    "hold6630",
    "hold6632",
    "hold6633",
    "hold6634",
    "hold6637",
    "hold6639",
    "hold6641",
    "hold6644",
    "hold6649",
    "hold6653",
    "hold6658",
    "hold6659",
    "hold6660",
    "hold6661",
    "hold6664",
    "hold6665",
    "hold6666",
    "hold6670",
    "hold6672",
    "hold6673",
    "hold6674",
    "hold6675",
    "hold6676",
    "hold6677",
    "hold6678",
    "hold6679",
    "hold6680",
    "hold6681",
    "hold6682",
    "hold6684",
    "hold6685",
    "hold6686",
    "hold6692",
    "hold6694",
    "hold6695",
    "hold6696",
    "hold6697",
    "hold6700",
    "hold6702",
    "hold6704",
    "hold6705",
    "hold6706",
    "hold6707",
    "hold6709",
    "hold6710",
    "hold6712",
    "hold6713",
    "hold6714",
    "hold6718",
    "hold6720",
    "hold6721",
    "hold6722",
    "hold6723",
    "hold6726",
    "hold6728",
    "hold6729",
    "hold6731",
    "hold6734",
    "hold6735",
    "hold6738",
    "hold6740",
    "hold6741",
    "hold6743",
    "hold6747",
    "hold6748",
    "hold6749",
    "hold6751",
    "hold6753",
    "hold6754",
    "hold6756",
    "hold6757",
    "hold6761",
    "hold6762",
    "hold6763",
    "hold6766",
    "hold6767",
    "hold6768",
    "hold6769",
    "hold6771",
    "hold6773",
    "hold6778",
    "hold6779",
    "hold6782",
    "hold6783",
    "hold6785",
    "hold6786",
    "hold6788",
    "hold6789",
    "hold6790",
    "hold6791",
    "hold6792",
    "hold6793",
    "hold6795",
    "hold6796",
    "hold6800",
    "hold6802",
    "hold6803",
    "hold6805",
    "hold6806",
    "hold6807",
    "hold6808",
    "hold6809",
    "hold6812",
    "hold6813",
    "hold6814",
    "hold6815",
    "hold6816",
    "hold6817",
    "hold6819",
    "hold6821",
    "hold6828",
    "hold6829",
    "hold6832",
    "hold6835",
    "hold6836",
    "hold6840",
    "hold6842",
    "hold6843",
    "hold6844",
    "hold6847",
    "hold6853",
    "hold6854",
    "hold6855",
    "hold6856",
    "hold6863",
    "hold6864",
    "hold6868",
    "hold6872",
    "hold6873",
    "hold6875",
    "hold6877",
    "hold6878",
    "hold6880",
    "hold6881",
    "hold6883",
    "hold6884",
    "hold6887",
    "hold6893",
    "hold6894",
    "hold6896",
    "hold6897",
    "hold6898",
    "hold6900",
    "hold6903",
    "hold6904",
    "hold6907",
    "hold6909",
    "hold6911",
    "hold6915",
    "hold6918",
    "hold6923",
    "hold6924",
    "hold6928",
    "hold6929",
    "hold6934",
    "hold6936",
    "hold6939",
    "hold6941",
    "hold6942",
    "hold6945",
    "hold6947",
    "hold6950",
    "hold6952",
    "hold6953",
    "hold6961",
    "hold6962",
    "hold6964",
    "hold6965",
    "hold6967",
    "hold6975",
    "hold6976",
    "hold6977",
    "hold6980",
    "hold6981",
    "hold6985",
    "hold6988",
    "hold6992",
    "hold6993",
    "hold6994",
    "hold6995",
    "hold6996",
    "hold7006",
    "hold7007",
    "hold7012",
    "hold7014",
    "hold7016",
    "hold7021",
    "hold7023",
    "hold7026",
    "hold7027",
    "hold7030",
    "hold7032",
    "hold7034",
    "hold7035",
    "hold7036",
    "hold7039",
    "hold7040",
    "hold7044",
    "hold7045",
    "hold7048",
    "hold7050",
    "hold7051",
    "hold7052",
    "hold7053",
    "hold7054",
    "hold7057",
    "hold7061",
    "hold7062",
    "hold7064",
    "hold7065",
    "hold7066",
    "hold7069",
    "hold7072",
    "hold7076",
    "hold7078",
    "hold7080",
    "hold7084",
    "hold7085",
    "hold7088",
    "hold7090",
    "hold7091",
    "hold7094",
    "hold7096",
    "hold7097",
    "hold7099",
    "hold7101",
    "hold7114",
    "hold7115",
    "hold7119",
    "hold7123",
    "hold7126",
    "hold7129",
    "hold7132",
    "hold7134",
    "hold7138",
    "hold7140",
    "hold7144",
    "hold7146",
    "hold7149",
    "hold7151",
    "hold7155",
    "hold7159",
    "hold7161",
    "hold7162",
    "hold7164",
    "hold7167",
    "hold7171",
    "hold7173",
    "hold7174",
    "hold7175",
    "hold7180",
    "hold7195",
    "hold7197",
    "hold7198",
    "hold7204",
    "hold7207",
    "hold7208",
    "hold7211",
    "hold7212",
    "hold7213",
    "hold7215",
    "hold7219",
    "hold7223",
    "hold7227",
    "hold7228",
    "hold7229",
    "hold7230",
    "hold7231",
    "hold7232",
    "hold7233",
    "hold7234",
    "hold7238",
    "hold7239",
    "hold7240",
    "hold7242",
    "hold7243",
    "hold7244",
    "hold7245",
    "hold7246",
    "hold7247",
    "hold7248",
    "hold7250",
    "hold7252",
    "hold7254",
    "hold7255",
    "hold7257",
    "hold7258",
    "hold7260",
    "hold7261",
    "hold7263",
    "hold7264",
    "hold7267",
    "hold7268",
    "hold7271",
    "hold7272",
    "hold7273",
    "hold7274",
    "hold7276",
    "hold7277",
    "hold7280",
    "hold7281",
    "hold7282",
    "hold7283",
    "hold7284",
    "hold7285",
    "hold7286",
    "hold7287",
    "hold7288",
    "hold7289",
    "hold7290",
    "hold7291",
    "hold7293",
    "hold7294",
    "hold7296",
    "hold7299",
    "hold7300",
    "hold7301",
    "hold7302",
    "hold7303",
    "hold7304",
    "hold7305",
    "hold7306",
    "hold7307",
    "hold7308",
    "hold7310",
    "hold7312",
    "hold7314",
    "hold7317",
    "hold7318",
    "hold7319",
    "hold7320",
    "hold7322",
    "hold7323",
    "hold7327",
    "hold7329",
    "hold7330",
    "hold7331",
    "hold7333",
    "hold7334",
    "hold7336",
    "hold7337",
    "hold7338",
    "hold7339",
    "hold7340",
    "hold7343",
    "hold7344",
    "hold7345",
    "hold7347",
    "hold7348",
    "hold7349",
    "hold7350",
    "hold7351",
    "hold7354",
    "hold7355",
    "hold7356",
    "hold7357",
    "hold7358",
    "hold7360",
    "hold7361",
    "hold7363",
    "hold7364",
    "hold7365",
    "hold7366",
    "hold7367",
    "hold7368",
    "hold7370",
    "hold7371",
    "hold7372",
    "hold7373",
    "hold7375",
    "hold7376",
    "hold7377",
    "hold7378",
    "hold7379",
    "hold7382",
    "hold7383",
    "hold7384",
    "hold7386",
    "hold7387",
    "hold7390",
    "hold7392",
    "hold7394",
    "hold7395",
    "hold7398",
    "hold7399",
    "hold7400",
    "hold7401",
    "hold7402",
    "hold7403",
    "hold7404",
    "hold7405",
    "hold7406",
    "hold7408",
    "hold7410",
    "hold7413",
    "hold7414",
    "hold7415",
    "hold7417",
    "hold7418",
    "hold7420",
    "hold7422",
    "hold7423",
    "hold7426",
    "hold7428",
    "hold7429",
    "hold7430",
    "hold7431",
    "hold7433",
    "hold7434",
    "hold7435",
    "hold7436",
    "hold7437",
    "hold7438",
    "hold7440",
    "hold7441",
    "hold7442",
    "hold7444",
    "hold7445",
    "hold7446",
    "hold7447",
    "hold7449",
    "hold7450",
    "hold7452",
    "hold7455",
    "hold7456",
    "hold7457",
    "hold7458",
    "hold7459",
    "hold7461",
    "hold7464",
    "hold7465",
    "hold7468",
    "hold7469",
    "hold7470",
    "hold7471",
    "hold7472",
    "hold7473",
    "hold7474",
    "hold7475",
    "hold7476",
    "hold7477",
    "hold7478",
    "hold7482",
    "hold7483",
    "hold7484",
    "hold7485",
    "hold7486",
    "hold7490",
    "hold7491",
    "hold7492",
    "hold7493",
    "hold7495",
    "hold7496",
    "hold7497",
    "hold7501",
    "hold7502",
    "hold7503",
    "hold7507",
    "hold7511",
    "hold7514",
    "hold7515",
    "hold7517",
    "hold7518",
    "hold7520",
    "hold7521",
    "hold7522",
    "hold7524",
    "hold7526",
    "hold7527",
    "hold7528",
    "hold7529",
    "hold7530",
    "hold7531",
    "hold7532",
    "hold7534",
    "hold7536",
    "hold7538",
    "hold7540",
    "hold7542",
    "hold7545",
    "hold7547",
    "hold7548",
    "hold7549",
    "hold7553",
    "hold7554",
    "hold7556",
    "hold7557",
    "hold7559",
    "hold7561",
    "hold7562",
    "hold7564",
    "hold7565",
    "hold7566",
    "hold7567",
    "hold7568",
    "hold7570",
    "hold7572",
    "hold7575",
    "hold7576",
    "hold7577",
    "hold7578",
    "hold7581",
    "hold7582",
    "hold7589",
    "hold7590",
    "hold7591",
    "hold7592",
    "hold7594",
    "hold7599",
    "hold7600",
    "hold7601",
    "hold7604",
    "hold7605",
    "hold7606",
    "hold7609",
    "hold7610",
    "hold7611",
    "hold7612",
    "hold7614",
    "hold7615",
    "hold7616",
    "hold7618",
    "hold7619",
    "hold7621",
    "hold7622",
    "hold7624",
    "hold7626",
    "hold7628",
    "hold7629",
    "hold7630",
    "hold7631",
    "hold7633",
    "hold7634",
    "hold7635",
    "hold7638",
    "hold7639",
    "hold7640",
    "hold7641",
    "hold7644",
    "hold7646",
    "hold7647",
    "hold7648",
    "hold7649",
    "hold7650",
    "hold7651",
    "hold7652",
    "hold7653",
    "hold7654",
    "hold7655",
    "hold7656",
    "hold7657",
    "hold7658",
    "hold7662",
    "hold7663",
    "hold7667",
    "hold7668",
    "hold7669",
    "hold7672",
    "hold7674",
    "hold7677",
    "hold7678",
    "hold7679",
    "hold7681",
    "hold7683",
    "hold7684",
    "hold7685",
    "hold7688",
    "hold7691",
    "hold7692",
    "hold7693",
    "hold7695",
    "hold7697",
    "hold7698",
    "hold7699",
    "hold7702",
    "hold7709",
    "hold7710",
    "hold7711",
    "hold7713",
    "hold7714",
    "hold7715",
    "hold7716",
    "hold7717",
    "hold7721",
    "hold7723",
    "hold7725",
    "hold7726",
    "hold7727",
    "hold7728",
    "hold7729",
    "hold7731",
    "hold7732",
    "hold7733",
    "hold7734",
    "hold7735",
    "hold7736",
    "hold7738",
    "hold7739",
    "hold7744",
    "hold7746",
    "hold7747",
    "hold7750",
    "hold7752",
    "hold7753",
    "hold7754",
    "hold7755",
    "hold7758",
    "hold7763",
    "hold7765",
    "hold7766",
    "hold7767",
    "hold7768",
    "hold7769",
    "hold7770",
    "hold7772",
    "hold7773",
    "hold7774",
    "hold7777",
    "hold7778",
    "hold7779",
    "hold7780",
    "hold7782",
    "hold7783",
    "hold7784",
    "hold7785",
    "hold7787",
    "hold7788",
    "hold7789",
    "hold7791",
    "hold7792",
    "hold7794",
    "hold7796",
    "hold7797",
    "hold7798",
    "hold7799",
    "hold7800",
    "hold7802",
    "hold7804",
    "hold7807",
    "hold7808",
    "hold7809",
    "hold7810",
    "hold7813",
    "hold7814",
    "hold7815",
    "hold7816",
    "hold7818",
    "hold7819",
    "hold7820",
    "hold7825",
    "hold7828",
    "hold7829",
    "hold7833",
    "hold7836",
    "hold7837",
    "hold7838",
    "hold7839",
    "hold7840",
    "hold7841",
    "hold7842",
    "hold7843",
    "hold7847",
    "hold7848",
    "hold7849",
    "hold7850",
    "hold7851",
    "hold7855",
    "hold7856",
    "hold7857",
    "hold7859",
    "hold7860",
    "hold7863",
    "hold7864",
    "hold7866",
    "hold7867",
    "hold7869",
    "hold7870",
    "hold7872",
    "hold7873",
    "hold7875",
    "hold7878",
    "hold7879",
    "hold7880",
    "hold7884",
    "hold7887",
    "hold7889",
    "hold7891",
    "hold7894",
    "hold7895",
    "hold7898",
    "hold7900",
    "hold7902",
    "hold7905",
    "hold7909",
    "hold7911",
    "hold7913",
    "hold7914",
    "hold7915",
    "hold7917",
    "hold7918",
    "hold7919",
    "hold7920",
    "hold7922",
    "hold7926",
    "hold7927",
    "hold7928",
    "hold7929",
    "hold7930",
    "hold7932",
    "hold7936",
    "hold7939",
    "hold7940",
    "hold7941",
    "hold7942",
    "hold7949",
    "hold8005",
    "hold8018",
    "hold8024",
    "hold8025",
    "hold8031",
    "hold8032",
    "hold8034",
    "hold8036",
    "hold8043",
    "hold8047",
    "hold8050",
    "hold8052",
    "hold8053",
    "hold8054",
    "hold8056",
    "hold8059",
    "hold8060",
    "hold8061",
    "hold8063",
    "hold8064",
    "hold8066",
    "hold8067",
    "hold8069",
    "hold8070",
    "hold8074",
    "hold8076",
    "hold8079",
    "hold8080",
    "hold8083",
    "hold8084",
    "hold8086",
    "hold8087",
    "hold8089",
    "hold8091",
    "hold8092",
    "hold8093",
    "hold8095",
    "hold8096",
    "hold8097",
    "hold8102",
    "hold8103",
    "hold8105",
    "hold8106",
    "hold8108",
    "hold8109",
    "hold8110",
    "hold8111",
    "hold8114",
    "hold8117",
    "hold8119",
    "hold8120",
    "hold8122",
    "hold8123",
    "hold8127",
    "hold8129",
    "hold8132",
    "hold8135",
    "hold8136",
    "hold8138",
    "hold8142",
    "hold8144",
    "hold8145",
    "hold8146",
    "hold8150",
    "hold8157",
    "hold8159",
    "hold8160",
    "hold8161",
    "hold8162",
    "hold8165",
    "hold8167",
    "hold8168",
    "hold8169",
    "hold8171",
    "hold8173",
    "hold8175",
    "hold8176",
    "hold8179",
    "hold8180",
    "hold8181",
    "hold8183",
    "hold8184",
    "hold8185",
    "hold8186",
    "hold8188",
    "hold8192",
    "hold8194",
    "hold8196",
    "hold8197",
    "hold8198",
    "hold8199",
    "hold8202",
    "hold8206",
    "hold8207",
    "hold8208",
    "hold8209",
    "hold8210",
    "hold8211",
    "hold8212",
    "hold8213",
    "hold8214",
    "hold8215",
    "hold8222",
    "hold8225",
    "hold8226",
    "hold8228",
    "hold8230",
    "hold8231",
    "hold8232",
    "hold8234",
    "u_access.hold4739",
    "u_access.hold4744",
    "u_access.hold4746",
    "u_access.hold4748",
    "u_access.hold4753",
    "u_access.hold4775",
    "u_access.hold4871",
    "u_access.hold4915",
    "u_access.hold5007",
    "u_access.hold5008",
    "u_access.hold5063",
    "u_access.hold5064",
    "u_access.hold5189",
    "u_access.hold5191",
    "u_access.hold5202",
    "u_access.hold5221",
    "u_access.hold5222",
    "u_access.hold5237",
    "u_access.hold5279",
    "u_access.hold5294",
    "u_access.hold5295",
    "u_access.hold5307",
    "u_access.hold5309",
    "u_access.hold5372",
    "u_access.hold5383",
    "u_access.hold5384",
    "u_access.hold5536",
    "u_access.hold5565",
    "u_access.hold5627",
    "u_access.hold5701",
    "u_access.hold5848",
    "u_access.hold5849",
    "u_access.hold5956",
    "u_access.hold6155",
    "u_access.hold6220",
    "u_access.hold6346",
    "u_access.hold6616",
    "u_access.hold6652",
    "u_access.hold6699",
    "u_access.hold6703",
    "u_access.hold6851",
    "u_access.hold6876",
    "u_access.hold6922",
    "u_access.hold6948",
    "u_access.hold6957",
    "u_access.hold7038",
    "u_access.hold7059",
    "u_access.hold7136",
    "u_access.hold7139",
    "u_access.hold7834",
    "u_access.hold7945",
    "u_access.hold8000",
    "u_access.hold8002",
    "u_access.hold8007",
    "u_access.hold8010",
    "u_access.hold8011",
    "u_access.hold8014",
    "u_access.hold8015",
    "u_access.hold8016",
    "u_access.hold8019",
    "u_access.hold8023",
    "u_access.hold8026",
    "u_access.hold8029",
    "u_access.hold8035",
    "u_access.hold8037",
    "u_access.hold8044",
    "u_access.hold8126",
    "u_access.hold8134",
    "u_access.hold8143",
    "u_access.hold8155",
    "u_access.hold8164",
    "u_access.hold8195",
    "u_access.hold8203",
    "u_access.hold8235",
    "u_queue.hold4791",
    "u_queue.hold4794",
    "u_queue.hold4796",
    "u_queue.hold4798",
    "u_queue.hold4800",
    "u_queue.hold4806",
    "u_queue.hold4810",
    "u_queue.hold4812",
    "u_queue.hold4814",
    "u_queue.hold4820",
    "u_queue.hold4824",
    "u_queue.hold4830",
    "u_queue.hold4839",
    "u_queue.hold4843",
    "u_queue.hold4845",
    "u_queue.hold4849",
    "u_queue.hold4851",
    "u_queue.hold4854",
    "u_queue.hold4856",
    "u_queue.hold4858",
    "u_queue.hold4862",
    "u_queue.hold4868",
    "u_queue.hold4870",
    "u_queue.hold4875",
    "u_queue.hold4878",
    "u_queue.hold4887",
    "u_queue.hold4891",
    "u_queue.hold4908",
    "u_queue.hold4913",
    "u_queue.hold4925",
    "u_queue.hold4928",
    "u_queue.hold4936",
    "u_queue.hold4942",
    "u_queue.hold4948",
    "u_queue.hold4950",
    "u_queue.hold4954",
    "u_queue.hold4956",
    "u_queue.hold4960",
    "u_queue.hold4968",
    "u_queue.hold4978",
    "u_queue.hold4981",
    "u_queue.hold4988",
    "u_queue.hold4991",
    "u_queue.hold4996",
    "u_queue.hold5014",
    "u_queue.hold5042",
    "u_queue.hold5056",
    "u_queue.hold5068",
    "u_queue.hold5086",
    "u_queue.hold5090",
    "u_queue.hold5099",
    "u_queue.hold5110",
    "u_queue.hold5151",
    "u_queue.hold5163",
    "u_queue.hold5195",
    "u_queue.hold5207",
    "u_queue.hold5219",
    "u_queue.hold5319",
    "u_queue.hold5340",
    "u_queue.hold5343",
    "u_queue.hold5437",
    "u_queue.hold5501",
    "u_queue.hold5504",
    "u_queue.hold5506",
    "u_queue.hold5515",
    "u_queue.hold5519",
    "u_queue.hold5609",
    "u_queue.hold5642",
    "u_queue.hold5700",
    "u_queue.hold5704",
    "u_queue.hold5806",
    "u_queue.hold6021",
    "u_queue.hold6120",
    "u_queue.hold6139",
    "u_queue.hold6288",
    "u_queue.hold6509",
    "u_queue.hold6517",
    "u_queue.hold6736",
    "u_queue.hold6794",
    "u_queue.hold7071",
    "u_queue.hold7127",
    "u_queue.hold7846",
    "u_queue.hold7868",
    "u_queue.hold7948",
    "u_queue.hold8237",
    # next drive: BUFx2_ASAP7_75t_SL
    "clone4657",
    "g_way[3].u_way.u_decode.rebuffer7985",
    "g_way[4].u_way.u_decode.rebuffer4562",
    "input186",
    "input197",
    "input202",
    "input204",
    "input214",
    "input222",
    "input228",
    "input266",
    "input277",
    "place3674",
    "place3829",
    "place3979",
    "place3983",
    "place3986",
    "rebuffer7971",
    "u_access.place4313",
    "u_queue.place3423",
    "u_queue.place3434",
    "u_queue.place3840",
    "u_queue.place3873",
    "u_queue.place3910",
    "u_queue.place4368",
    "u_queue.place4455",
    "u_queue.place4459",
    "u_queue.place4464",
    "u_queue.place4465",
    "u_queue.rebuffer4617",
    "u_queue.rebuffer4646",
    "u_queue.rebuffer7972",
]
